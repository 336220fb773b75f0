Board testbench
===============

The board testbench checks the head setup UARTs, the flash master and the
I2C master through the register port of ``board_registers``, with models of
the parts at its pins. It runs under Icarus Verilog and takes about half a
minute, planted faults included. You run it from the top of the repository
with:

.. code-block:: sh

   tests/units/ports/run.sh

The runner builds ``tb_board_registers``, runs every section once, shows each
check as it passes or fails, and then runs each planted fault below. It ends
with ``N passed, N failed``, where a planted fault that its check catches
counts as a pass. Build products go to ``build/units/ports``. You can run one
section with ``+only=uart``, ``flash``, ``i2c`` or ``reset``, and plant a
fault with ``+fault=<name>``.

Models
------

The testbench makes every register access as the router does, with the
address and data two clocks ahead of a one-clock request pulse. No LVDS
primitive is instantiated for the setup pairs, because the pad is set by
IO_TYPE=LVDS in the LPF, so the models drive and read the true pins.

===============  ======================================================================
Model            Behaviour
===============  ======================================================================
Head UARTs       One listener per serial-out pin, which samples each bit in its middle
                 at the model's bit time and counts low stop bits. A sender per
                 serial-in pin, 8N1, at a bit time that a test can scale
Flash            Mode 0 SPI flash on ``flash_cs_n``, ``flash_mosi``, ``flash_miso`` and
                 the ``MCLK`` net of the USRMCLK model. It answers 9Fh with the JEDEC
                 ID EF 40 18 and 03h with bytes of a 256-byte array from a 24-bit
                 address. It counts a clock that is high at either edge of the chip
                 select and a MOSI change while the clock is high
I2C slave        EEPROM at address 50h with a byte pointer, on a wired AND of the
                 master's and its own low drives. It acknowledges its address and
                 every byte written, sends bytes from the pointer on a read, and holds
                 SCL low for a set time after every acknowledge
===============  ======================================================================

Checks
------

=========================  ==============================================================
Check                      Pass condition
=========================  ==============================================================
reset_values               Every register reads its reset value
unlisted_offsets           Eight unlisted or unaligned offsets answer status 2, and a
                           write to SETUP_STATUS has no effect
uart_default_baud          One byte each way on every head at SETUP_DIVISOR 67, against
                           115,200 baud in the models
uart_transmit              12 bytes a head at SETUP_DIVISOR 3 (1.95 Mbaud) heard in order
                           with high stop bits
uart_receive               12 bytes a head received in order, then an empty read and
                           status 0x22
uart_receive_tolerance     4 bytes on heads 0 and 3 sent 3% fast and 3% slow, all received
uart_transmit_overflow     Of 20 bytes written at once, the first 16 or 17 leave in order
                           and bit 4 is set
uart_receive_overrun       Of 18 bytes sent, the first 16 are kept in order and bit 3 is
                           set
uart_framing_error         A byte with a low stop bit sets bit 2, is not kept, and a
                           second read returns bit 2 clear
flash_jedec_id             9Fh returns EF 40 18
flash_page_read            16 bytes from address F8h, which wrap the array, at half
                           periods of 1 and 10 clocks
flash_mode_0               No clock or MOSI error in the flash model
flash_write_while_busy     A second FLASH_DATA write during a byte sets bits 8 and 9, and
                           the flash sees only the first byte
i2c_address_nack           At the default divisor, a write to address 58h gets no
                           acknowledge, and SCL stays high at least 2 quarters
i2c_write                  Three bytes written from pointer 10h land in the EEPROM, and
                           the next byte is unchanged
i2c_read                   A repeated start reads back two bytes with acknowledge and one
                           without, and the bus is owned until the stop
i2c_clock_stretching       At least 8 stretches of 3 us, and every SCL high time on the
                           wire is at least 2 quarters
i2c_protocol               No start or stop inside a byte
i2c_smallest_divisor       A pointer write and a one-byte read at I2C_CONTROL 15, with SCL
                           high at least 2 quarters and no start or stop inside a byte
i2c_dropped_and_release    A write command during a start sets bit 10, and a release frees
                           both lines
i2c_received_held          At I2C_CONTROL 40, with C3h at pointer 07h, a pointer write and a
                           read without acknowledge after a repeated start return C3h. After
                           a start, the address written and a stop, I2C_COMMAND bits 7:0
                           still read C3h
reset_first_access         A memory reset during traffic on every engine, then a read of
                           SETUP_STATUS in the first clock after it, answered with 0x22
reset_idle_outputs         After that reset the serial-out pins are high, the chip select
                           and the flash clock idle, both I2C lines released,
                           SETUP_DIVISOR back at 67, the flash and I2C engines idle and
                           head 2's receive FIFO empty
=========================  ==============================================================

Planted faults
--------------

Each fault runs one section and must make the named check fail.

==================  ======================================================  ======================
Fault               Change                                                  Check that must fail
==================  ======================================================  ======================
uart_listen         Head 1's listener hears head 2's serial-out pin         uart_transmit
uart_baud           The senders run 12% slow                                uart_receive
flash_mode          The flash moves MISO on the rising edge                 flash_jedec_id
i2c_stretch         The master sees SCL without the slave's stretching      i2c_clock_stretching
i2c_ack             The slave ignores its address                           i2c_write
early_access        The first request comes in the last clock of the reset  reset_first_access
==================  ======================================================  ======================

What is not checked
-------------------

* The host testbench reaches the board block through the router, but only
  reads and writes its status, divisor and control registers with idle pins.
  The top-level testbench drives one transaction on each engine through the
  control port, at the reset divisors (Top-level testbench, Slow interfaces).
* Receive rates beyond 3% from the grabber's are not swept, and no noise or
  glitch is put on a serial-in pin.
* The flash model has no write, erase or status commands, and the flash
  clock is checked at half periods of 1 to 33 memory clocks only.
* The I2C slave never stretches inside a byte, never holds SCL low for good,
  and no second master drives the bus.
* The timing of the pins on the board (USRMCLK delay, flash output delay,
  I2C rise times) is not simulated.
