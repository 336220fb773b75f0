// Clocks and domain resets

module clock_reset (
  input  logic reference_left,
  input  logic reference_right,
  input  logic reference_upper_left,
  input  logic reference_upper_right,
  input  logic phy_rx_clock,

  // Link sides, 0 left and 1 right
  output logic [1:0] edge_clock,
  output logic [1:0] link_clock,
  output logic [1:0] link_reset,
  output logic [1:0] gearbox_reset,

  output logic pixel_clock,
  output logic pixel_reset,
  output logic label_clock,
  output logic label_reset,
  output logic memory_clock,
  output logic memory_reset,
  output logic phy_rx_reset,

  // Branch copies of the domain resets, one a floorplan region
  output logic [1:0] link_branch,
  output logic [3:0] pixel_branch,
  output logic [2:0] label_branch,
  output logic [3:2] memory_branch,
  output logic phy_rx_branch,

  // Forwarded clocks
  output logic [3:0] head_reference,
  output logic [1:0] sdram_clock,

  // Reset control and status, memory domain, on the register path's leaf
  input  logic status_reset,
  input  logic [5:0] domain_reset_request,
  output logic [5:0] domain_in_reset,
  output logic [3:0] pll_locked,
  output logic reset_event
);

  // The generated file also holds figures that only the documents use
  /* verilator lint_off UNUSEDPARAM */
  `include "pll_settings.svh"
  /* verilator lint_on UNUSEDPARAM */

  localparam int LEFT = 0;
  localparam int RIGHT = 1;

  logic [1:0] side_reference;
  logic [1:0] side_fast;
  logic [1:0] side_locked;
  logic [1:0] side_slow, side_slow_pll;
  logic upper_left_locked, upper_right_locked;
  logic sdram_phase_clock, sdram_phase_pll;

  assign side_reference = {reference_right, reference_left};

  // Hold every domain in reset for 1,024 memory clocks after configuration.
  // The counter has no reset of its own, it starts from its initial value.
  /* verilator lint_off PROCASSINIT */
  logic [9:0] power_on_count = '0;
  logic power_on = 1'b1;

  always_ff @(posedge memory_clock) begin
    if (power_on_count != '1) power_on_count <= power_on_count + 1'b1;
    power_on <= power_on_count != '1;
  end

  // Register the reset bits so that no decode glitch reaches a reset. Bit 4
  // (memory) is never taken from the register of its own domain.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] request_hold = '0;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge memory_clock)
    request_hold <= domain_reset_request;

  // Receive PLLs, 280 MHz edge clock and 40 MHz head reference
  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int CLKI_DIV = side == LEFT ? PLL_LL_CLKI_DIV : PLL_LR_CLKI_DIV;
    localparam int CLKFB_DIV = side == LEFT ? PLL_LL_CLKFB_DIV : PLL_LR_CLKFB_DIV;
    localparam int CLKOP_DIV = side == LEFT ? PLL_LL_CLKOP_DIV : PLL_LR_CLKOP_DIV;
    localparam int CLKOP_CPHASE = side == LEFT ? PLL_LL_CLKOP_CPHASE : PLL_LR_CLKOP_CPHASE;
    localparam int CLKOP_FPHASE = side == LEFT ? PLL_LL_CLKOP_FPHASE : PLL_LR_CLKOP_FPHASE;
    localparam int CLKOS_DIV = side == LEFT ? PLL_LL_CLKOS_DIV : PLL_LR_CLKOS_DIV;
    localparam int CLKOS_CPHASE = side == LEFT ? PLL_LL_CLKOS_CPHASE : PLL_LR_CLKOS_CPHASE;
    localparam int CLKOS_FPHASE = side == LEFT ? PLL_LL_CLKOS_FPHASE : PLL_LR_CLKOS_FPHASE;

    // Leave the type off, Icarus cannot cast a string-typed condition
    localparam FEEDBACK_PATH = side == LEFT ? PLL_LL_FEEDBACK_PATH : PLL_LR_FEEDBACK_PATH;

    /* verilator lint_off PINCONNECTEMPTY */
    EHXPLLL #(
      .CLKI_DIV(CLKI_DIV),
      .CLKFB_DIV(CLKFB_DIV),
      .FEEDBK_PATH(FEEDBACK_PATH),
      .CLKOP_ENABLE("ENABLED"),
      .CLKOP_DIV(CLKOP_DIV),
      .CLKOP_CPHASE(CLKOP_CPHASE),
      .CLKOP_FPHASE(CLKOP_FPHASE),
      .CLKOS_ENABLE("ENABLED"),
      .CLKOS_DIV(CLKOS_DIV),
      .CLKOS_CPHASE(CLKOS_CPHASE),
      .CLKOS_FPHASE(CLKOS_FPHASE),
      .PLLRST_ENA("DISABLED"),
      .INTFB_WAKE("DISABLED"),
      .STDBY_ENABLE("DISABLED"),
      .DPHASE_SOURCE("DISABLED"),
      .OUTDIVIDER_MUXA("DIVA"),
      .OUTDIVIDER_MUXB("DIVB"),
      .OUTDIVIDER_MUXC("DIVC"),
      .OUTDIVIDER_MUXD("DIVD")
    ) pll (
      .CLKI(side_reference[side]), .CLKFB(side_fast[side]),
      .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
      .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
      .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
      .CLKOP(side_fast[side]), .CLKOS(side_slow_pll[side]), .CLKOS2(), .CLKOS3(),
      .LOCK(side_locked[side]), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Buffer the slow side clock in the netlist. nextpnr gives global
    // networks first to the clocks that it buffers itself, and only
    // networks 0 to 7 reach block RAM and multiplier clocks, so clocks
    // that drive fabric only are buffered here to come last.
    DCCA side_slow_buffer (.CLKI(side_slow_pll[side]), .CE(1'b1), .CLKO(side_slow[side]));

    // Start the gearing in step after lock. The edge clock is stopped while
    // the divider and the IDDR71B leave reset, so every lane of the side
    // starts on the same edge. Nothing else ever stops or resets them.
    logic sequence_reset;
    logic [5:0] sequence_step;
    logic divider_reset;
    logic edge_stop;
    logic ready;

    reset_sync sequence_sync (
      .clock(side_slow[side]), .reset_in(!side_locked[side]), .reset(sequence_reset));

    always_ff @(posedge side_slow[side]) begin
      if (sequence_reset) begin
        sequence_step <= '0;
        divider_reset <= 1'b1;
        edge_stop <= 1'b1;
        ready <= 1'b0;
      end else begin
        if (sequence_step != '1) sequence_step <= sequence_step + 1'b1;
        divider_reset <= sequence_step < 6'd16;
        edge_stop <= sequence_step < 6'd32;
        ready <= sequence_step == '1;
      end
    end

    assign gearbox_reset[side] = divider_reset;

    ECLKSYNCB edge_sync (.ECLKI(side_fast[side]), .STOP(edge_stop), .ECLKO(edge_clock[side]));

    CLKDIVF #(.DIV("3.5")) divider (
      .CLKI(edge_clock[side]), .RST(gearbox_reset[side]), .ALIGNWD(1'b0), .CDIVX(link_clock[side]));

    // Forward the reference to the two heads of the side
    for (genvar head = 0; head < 2; head++) begin : g_head
      ODDRX1F forward (
        .SCLK(side_slow[side]), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(head_reference[2 * side + head]));
    end

    reset_sync link_sync (
      .clock(link_clock[side]),
      .reset_in(!side_locked[side] || !ready || power_on || request_hold[side]),
      .reset(link_reset[side])
    );
  end

  // Pixel and label clocks
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV(PLL_UL_CLKI_DIV),
    .CLKFB_DIV(PLL_UL_CLKFB_DIV),
    .FEEDBK_PATH(PLL_UL_FEEDBACK_PATH),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(PLL_UL_CLKOP_DIV),
    .CLKOP_CPHASE(PLL_UL_CLKOP_CPHASE),
    .CLKOP_FPHASE(PLL_UL_CLKOP_FPHASE),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(PLL_UL_CLKOS_DIV),
    .CLKOS_CPHASE(PLL_UL_CLKOS_CPHASE),
    .CLKOS_FPHASE(PLL_UL_CLKOS_FPHASE),
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD")
  ) pll_upper_left (
    .CLKI(reference_upper_left), .CLKFB(pixel_clock),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pixel_clock), .CLKOS(label_clock), .CLKOS2(), .CLKOS3(),
    .LOCK(upper_left_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Memory clock and the SDRAM clock
  EHXPLLL #(
    .CLKI_DIV(PLL_UR_CLKI_DIV),
    .CLKFB_DIV(PLL_UR_CLKFB_DIV),
    .FEEDBK_PATH(PLL_UR_FEEDBACK_PATH),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(PLL_UR_CLKOP_DIV),
    .CLKOP_CPHASE(PLL_UR_CLKOP_CPHASE),
    .CLKOP_FPHASE(PLL_UR_CLKOP_FPHASE),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(PLL_UR_CLKOS_DIV),
    .CLKOS_CPHASE(PLL_UR_CLKOS_CPHASE),
    .CLKOS_FPHASE(PLL_UR_CLKOS_FPHASE),
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD")
  ) pll_upper_right (
    .CLKI(reference_upper_right), .CLKFB(memory_clock),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(memory_clock), .CLKOS(sdram_phase_pll), .CLKOS2(), .CLKOS3(),
    .LOCK(upper_right_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Buffer the SDRAM clock phase in the netlist, as the slow side clocks
  DCCA sdram_phase_buffer (.CLKI(sdram_phase_pll), .CE(1'b1), .CLKO(sdram_phase_clock));

  for (genvar device = 0; device < 2; device++) begin : g_sdram_clock
    ODDRX1F forward (
      .SCLK(sdram_phase_clock), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clock[device]));
  end

  // Domain resets, asserted at once and released in their own clock
  reset_sync pixel_sync (
    .clock(pixel_clock), .reset_in(!upper_left_locked || power_on || request_hold[2]),
    .reset(pixel_reset));

  reset_sync label_sync (
    .clock(label_clock), .reset_in(!upper_left_locked || power_on || request_hold[3]),
    .reset(label_reset));

  reset_sync memory_sync (
    .clock(memory_clock), .reset_in(!upper_right_locked || power_on), .reset(memory_reset));

  reset_sync phy_rx_sync (
    .clock(phy_rx_clock), .reset_in(power_on || request_hold[5]), .reset(phy_rx_reset));

  // Branch copies. The regions are those of the floorplan, and the last
  // branch of the pixel, memory and link domains serves the units that it
  // leaves to the placer.
  for (genvar side = 0; side < 2; side++) begin : g_link_branch
    reset_copy branch (.clock(link_clock[side]), .parent(link_reset[side]), .copy(link_branch[side]));
  end

  for (genvar region = 0; region < 4; region++) begin : g_pixel_branch
    reset_copy branch (.clock(pixel_clock), .parent(pixel_reset), .copy(pixel_branch[region]));
  end

  for (genvar region = 0; region < 3; region++) begin : g_label_branch
    reset_copy branch (.clock(label_clock), .parent(label_reset), .copy(label_branch[region]));
  end

  for (genvar region = 2; region < 4; region++) begin : g_memory_branch
    reset_copy branch (.clock(memory_clock), .parent(memory_reset), .copy(memory_branch[region]));
  end

  reset_copy phy_rx_copy (.clock(phy_rx_clock), .parent(phy_rx_reset), .copy(phy_rx_branch));

  // Status copies at leaf depth, so that a domain shows in reset exactly
  // while its leaves are high
  logic [5:0] in_reset_async;
  logic [5:0] in_reset_previous;

  reset_copy link_left_status (
    .clock(link_clock[LEFT]), .parent(link_branch[LEFT]), .copy(in_reset_async[0]));
  reset_copy link_right_status (
    .clock(link_clock[RIGHT]), .parent(link_branch[RIGHT]), .copy(in_reset_async[1]));
  reset_copy pixel_status (
    .clock(pixel_clock), .parent(pixel_branch[fg_pkg::REGION_FREE]), .copy(in_reset_async[2]));
  reset_copy label_status (
    .clock(label_clock), .parent(label_branch[fg_pkg::REGION_MIDDLE]), .copy(in_reset_async[3]));
  reset_copy memory_status (
    .clock(memory_clock), .parent(memory_branch[fg_pkg::REGION_FREE]), .copy(in_reset_async[4]));
  reset_copy phy_rx_status (.clock(phy_rx_clock), .parent(phy_rx_branch), .copy(in_reset_async[5]));

  sync_bits #(.WIDTH(6), .RESET_VALUE(6'b111111)) in_reset_sync (
    .clock(memory_clock), .reset(status_reset), .in(in_reset_async), .out(domain_in_reset));

  sync_bits #(.WIDTH(4)) locked_sync (
    .clock(memory_clock), .reset(status_reset),
    .in({upper_right_locked, upper_left_locked, side_locked[RIGHT], side_locked[LEFT]}),
    .out(pll_locked));

  // Pulse on the entry of any other domain into reset
  always_ff @(posedge memory_clock) begin
    if (status_reset) begin
      in_reset_previous <= 6'b111111;
      reset_event <= 1'b0;
    end else begin
      in_reset_previous <= domain_in_reset;
      reset_event <= |(domain_in_reset & ~in_reset_previous & 6'b101111);
    end
  end

endmodule
