Host interface testbench
========================

The host interface testbench runs ``host_domain`` on its own under
Verilator, with the ECP5 models of IDDRX1F and ODDRX1F on the RGMII pins.
Everything around the unit is modelled in ``tb_host_domain.sv``: the PHY, the
four destination register blocks, the record FIFO, the thumbnail cutter's
output, the line number and the domain resets. The real ``board_registers``
answers the board block, with its serial-in, I2C and MISO pins held high. A Python host, ``host.py``,
writes the frames and the scripts of each run beforehand and checks the
captured traffic afterwards against the interface page. It packs and parses
the control datagrams, records and stream headers with the reference model's
``datagram`` module, and builds the thumbnail entries itself from the layouts
of the interface page.

Running it
----------

Run the testbench from the top of the repository:

.. code-block:: sh

   tests/units/host/run.sh

``tests/units/run.sh`` runs it with the other unit testbenches. The runner
writes the scenarios while Verilator builds the testbench, starts
the four runs in parallel and checks each one. Every run prints a line per
case and ends with ``N passed, N failed``. The runner then plants a fault in
the captured traffic for each check, as described below, adds everything up
and ends with its own tally. The whole run takes under a minute from a
clean build folder on five cores, about 15 s of it the build. ``--long`` adds the ``wrap`` run, which
takes about 1.5 minutes more. Build products and logs go to
``build/units/host``, or to the folder in ``HOST_BUILD`` if you set it, one
folder per run with the simulator log (``sim.log``), the captured events
(``events.txt``) and the check report (``check.log``).

The testbench is built with ``THUMBNAILS_DROPPED_PORT`` defined, which
connects the cutter's count to the ``thumbnails_dropped`` input of
``host_domain``. If that build fails, the runner builds the testbench again
without the port into ``obj_base`` for the other runs, and every case and
planted fault of the ``thumbnails`` run counts as a failure.

You can also run one step by hand:

.. code-block:: sh

   python3 tests/units/host/host.py write control build/units/host/runs/control
   build/units/host/obj/sim $(cat build/units/host/runs/control/plusargs.txt)
   python3 tests/units/host/host.py check control build/units/host/runs/control

The testbench
-------------

===================  ==============================================================================
Part                 Behaviour
===================  ==============================================================================
Clocks               Memory 125 MHz, link_left and link_right 80 MHz, pixel 100 MHz, label 75 MHz,
                     each with its own phase. The PHY receive clock runs 100 ppm fast against the
                     memory clock, and 100 ppm slow in the ``resets`` run (``+ppm=``).
PHY receive          Sends the script's frames byte for byte, preamble and FCS included, with the
                     low nibble and RX_DV for the rising edge and the high nibble and RX_DV XOR
                     RX_ER for the falling edge, each set a quarter period before its edge. At
                     least 12 idle bytes follow every frame.
PHY transmit         Takes the low nibble and TX_EN on the rising edge of ``rgmii_tx_clock`` and
                     the high nibble on the falling edge, and logs every frame with its start and
                     end time and the line number at both.
Register blocks      One per destination domain in its own clock. A listed register answers 1 to
                     4 clocks after the request with status 0, an unlisted one with status 2. A
                     write is stored, and a read returns the last write since the block's reset
                     or the interface page's reset value. A block can be held in reset or muted
                     (it never answers).
Domain resets        Each reset is asserted at once and released after two clocks of its own
                     domain, from the script or from ``domain_reset_request``. ``reset_event``
                     pulses for one memory clock when a domain other than memory enters reset, as
                     the clock and reset block does.
Record FIFO          512 entries, written at one entry per label clock from the record script
                     (the writer waits while the FIFO is full) and read with ``record_read``. A
                     memory or label reset empties it.
Thumbnail source     Offers the groups of the thumbnail script on ``thumbnail_valid``,
                     ``thumbnail_data`` and ``thumbnail_last``, a byte a clock at most with 0 to
                     ``gap`` idle clocks between bytes, and holds a byte until ``thumbnail_ready``
                     takes it. Groups follow each other without a gap. ``thumbnails_dropped``
                     counts the dropped entries whose first byte has been offered. A memory reset
                     drops the group in progress and the queue, and, as the cutter does, adds
                     the dropped entries not yet started and the thumbnails whose last group
                     was not taken. The count is never cleared. An armed
                     group is offered on the clock edge where the memory reset ends, so the
                     first clock out of reset sees it.
Line number          Counts every 3,333 pixel clocks from the run's first line, Gray coded, and
                     runs on through every reset.
Fixed inputs         ``pll_locked`` 1101, ``sdram_status`` 10, ``history_line`` 0x0013_5799,
                     ``write_overruns`` 0x321, ``PHY_RESET_CLOCKS`` 200.
===================  ==============================================================================

The scripts are written before the run, so the host side predicts the
session number S and the expected sequence E with the rules of the control
datagram table. A device that advances S when it should not, or fails to,
answers the following commands with REFUSED, and those answers fail. The
network script waits for the answers that it expects before it goes on,
except where a case needs requests in flight together.

Runs and cases
--------------

==========  =================================  ==========================================================
Run         Case                               What it does
==========  =================================  ==========================================================
control     ``arp_reply``                      ARP requests from two hosts, for another address and with
                                               operation 2 (no reply)
control     ``open``                           OPEN with an arbitrary session and sequence, and an OPEN
                                               sent twice, which ends the first session
control     ``global_registers``               Every global and memory register read, read-only ones
                                               written, reserved bits and bit 4 of DOMAIN_RESET. The board
                                               block's SETUP_STATUS of heads 0 and 3, SETUP_DIVISOR,
                                               FLASH_CONTROL and I2C_CONTROL count as memory registers
control     ``destination_registers``          Every listed register of the four destinations read, then
                                               writes and reads back in each domain and mixed
control     ``unlisted_addresses``             16 unlisted, misaligned or out-of-block addresses
control     ``operation_count``                COMMANDs of 0 and 64 operations
control     ``repeat_resends_kept``            (S, E-1) repeated from the same port, another port and
                                               another host with other contents
control     ``refused``                        Six wrong pairs, a repeat that still gets the kept
                                               response, then (S, 65,535) and the old session after an
                                               OPEN
control     ``malformed_dropped``              21 datagrams to drop: magic, version, type, length, count,
                                               OPEN with operations, IP and UDP checksums, FCS, RX_ER,
                                               fragment, IP options, UDP length, truncated, port, IP
                                               address and MAC address. A UDP checksum of 0 is accepted
control     ``two_hosts``                      Two OPENs back to back, the first host refused
control     ``murphi_*``                       The counterexamples of the host protocol check, below
control     ``destination_timeout``            A muted pixel block (status 3), then a normal access
control     ``address_change``                 New DEVICE_IP and MAC_LOW, ARP and datagrams to the old
                                               and new addresses
resets      ``reset_advances_session_memory``  Memory reset between two groups of records, the second
                                               sent before host 1 sends again (broadcast MAC)
resets      ``in_reset_status_<domain>``       Reads and writes while the domain is held in reset,
                                               DOMAIN_STATUS, a read back after the release
resets      ``first_after_release_<domain>``   24 reads of the domain with the release swept across one
                                               access in 42 steps of 8.1 ns
resets      ``reset_mid_command_<domain>``     The domain reset 3 us into a COMMAND of 64 operations,
                                               with host 2's COMMAND waiting behind it (REFUSED)
resets      ``overlapping_resets``             label enters reset while pixel is held
resets      ``reset_advances_session_*``       A reset of each domain from the script (phy_rx with a
                                               datagram sent during it) and through DOMAIN_RESET
resets      ``phy_rx_reset_once``              DOMAIN_RESET written with bit 5 alone, then after 20 us an
                                               OPEN and a read of SESSION, DOMAIN_RESET (0) and
                                               DOMAIN_STATUS (bit 13 clear). It comes last in its run
stream      ``stream_lines``                   18 lines of 0 to 91 records, clipped ones among them, one
                                               record already late, across the wrap of the line number
stream      ``stream_disable``                 STREAM_CONTROL bit 0 cleared for three lines of records
stream      ``stream_destination``             HOST_PORT moved for three lines
stream      ``burst_2048``                     2,048 records closing on one line while 24 COMMANDs of 16
                                               reads are answered
stream      ``stream_counters``                RECORDS_SENT, RECORDS_DROPPED, STREAM_SEQUENCE read
stream      ``arp_other_host``                 Host 2's ARP request for DEVICE_IP while 3 records a line
                                               close, then four lines without a frame from host 1
stream      ``arp_host_moved``                 An ARP request with sender IP HOST_IP and sender MAC
                                               02:00:00:00:00:33 from Ethernet source 02:00:00:00:00:44,
                                               then four lines without a frame
stream      ``host_ip_written``                HOST_IP written to host 2's address, host 2's ARP request,
                                               HOST_IP written back and a read from host 1, three lines
                                               apart with records streaming
stream      ``host_ip_restored``               HOST_IP written with its own value, then written to host 2's
                                               address and back from host 1 with no frame from HOST_IP in
                                               between, three lines apart with records streaming
thumbnails  ``thumbnail_sizes``                STREAM_CONTROL set to 3, then thumbnails of 8 x 1, 64 x 64,
                                               256 x 256, 8 x 256, 24 x 100, 136 x 3, 256 x 1, 248 x 9,
                                               128 x 32, 16 x 88 and 32 x 20 (split into groups of 1, 7 and
                                               12 rows) with three dropped entries, beside 3 records a line
thumbnails  ``records_first_load``             22 thumbnails of 64 x 64 queued while 40 records a line close
                                               for 12 lines, with four records already late, one of them
                                               alone on its line
thumbnails  ``records_first_burst``            600 records closing on one line behind the same queue
thumbnails  ``records_first_slow_group``       One group of 1,440 bytes offered over about seven lines
                                               while 8 records a line close
thumbnails  ``thumbnails_disable``             STREAM_CONTROL bit 1 cleared for four lines while 10 groups
                                               are offered and 5 records a line close
thumbnails  ``stream_off_thumbnails``          STREAM_CONTROL set to 2 for three lines with 6 groups offered,
                                               which must be held and sent once it is 3 again
thumbnails  ``thumbnail_count``                12 slow dropped entries, THUMBNAILS_DROPPED read 8 times and
                                               written
thumbnails  ``reset_mid_thumbnail``            Memory reset 20 us into a 256 x 256 thumbnail offered slowly,
                                               a 64 x 16 group and a record offered in the first clock after
                                               the reset, then the session opened and bit 1 set again
thumbnails  ``reset_held_groups``              Memory reset while the unit holds groups taken with bit 1
                                               clear, then bit 1 set and one more group
thumbnails  ``thumbnail_counters``             The record counters, THUMBNAILS_DROPPED and STREAM_CONTROL
                                               read
wrap        ``murphi_sequence_wraps``          The session driven to sequence 65,535 (``--long``)
==========  =================================  ==========================================================

The four counterexamples of the host protocol check are replayed with real
datagrams. The model's sequence number 1 stands for 65,535.

===============================  ===================================================================
Case                             Replay and required outcome
===============================  ===================================================================
``murphi_open_keeps_session``    Host 1 opens, host 2 opens, host 1's write 1 with the first session
                                 arrives late: REFUSED, no write reaches the pixel block, host 2's
                                 write 2 executes and reads back
``murphi_reset_keeps_session``   Host 1 opens, the pixel domain is reset, host 1's write arrives:
                                 REFUSED with the new session, no write
``murphi_ignores_nonce``         Host 1 opens twice with two nonces. Each OPEN_ACK echoes its own
                                 nonce, and a write in the session of the first is refused
``murphi_sequence_wraps_trace``  The trace with its sequence numbers taken literally: (S, 0) twice,
                                 (S, 1), the late copy of (S, 0) refused, one write in all
``murphi_sequence_wraps``        (S, 0) writes 1 and is repeated, sequences 1 to 65,535 each read
                                 ID with two commands in flight, then the late copy of (S, 0) is
                                 REFUSED with expected pair (S, 0), (S, 65,535) gets the kept
                                 response, (S, 1) is refused, and after an OPEN the register still
                                 holds 1 with one write seen
===============================  ===================================================================

Checks
------

==================  ==========================================================================================
Check               Pass condition
==================  ==========================================================================================
wire                Preamble of seven 0x55 and 0xD5, good FCS, 64 to 1,518 bytes, at least 12 idle bytes
                    between frames, no TX_ER. A frame cut short by a memory reset is left out of every check
headers             Ethernet, IPv4 and UDP fields of every answer and datagram: addresses and ports of the
                    request or of HOST_IP and HOST_PORT, device MAC and IP as set at the time, no fragment,
                    header checksum, lengths, UDP checksum good or 0. The destination MAC of stream
                    datagrams is left to ``host_mac``
arp                 Reply operation 2 with the device's MAC and IP and the request's sender MAC and IP as
                    target, sent to that sender MAC
answers             Each expected answer follows its request in order, with no other answer in between.
                    Type, session and sequence, reserved bytes, the nonce of OPEN_ACK, the expected pair
                    of REFUSED, and in a RESPONSE every opcode, address, status and read value. A resent
                    response equals the kept one byte for byte. Register values are followed through
                    writes and domain resets
destinations        Every access that completed reached its block once with its address and data, and
                    the block's answer is the one returned. An access with status 1 reached no block,
                    unless the block entered reset before it answered. No block saw any other access,
                    and no block saw a request at a second clock in reset
reset_timing        An access to a domain in reset answers no more than 64 memory clocks later than a read
                    of ID, measured between the request's end and the answer's start
release             In each release step the accesses read 1 until the first 0 and 0 after it, at least
                    one access met the reset, and the first access after the release reached its block
                    within 64 memory clocks. Across the steps the first completed access must move on
                    by one, so that one step has an access arriving just after the release
stream_headers      Magic, type, version, length, at most 45 entries, reserved bytes, sequence from 0
                    after each memory reset and counting up by one
host_mac            Every stream datagram goes to the MAC that the rule of the interface page gives at its
                    first byte, with the margins below. Each watched window, from a case's frame to the
                    next frame sent, holds at least one datagram for which one MAC alone is allowed
stream_records      Every record is one written to the FIFO, byte for byte with its blob number, which
                    counts every record read since the last memory reset. Records are in order, none is
                    sent twice, and none is sent while the stream is off
stream_flush        A datagram holds no line end between its records, ends at 45 entries, at the next line
                    end or next to a thumbnail group, and leaves within 20 us of becoming complete
latency             Every sent record is on the wire by the line ``close + 7``, and every dropped one was
                    read on that line or later
dropped             The running sum of ``records_dropped`` over every datagram, thumbnail ones included,
                    lies at each datagram with records between the drops read before its last record and
                    those read before the next datagram's first record, and RECORDS_DROPPED, RECORDS_SENT
                    and STREAM_SEQUENCE agree with the traffic
drain               No FIFO entry waits more than 2,500 memory clocks for its read (one full datagram, an
                    ARP reply and a 64-operation answer on the wire), and every entry is read or emptied
                    by a reset
phy                 ``phy_reset_n`` rises once and never falls, MDC half period 200 ns
outputs             ``thumb_width``, ``thumb_height``, ``thumbnails_enable`` and ``domain_reset_request``
                    end at the values written
thumbnail_entries   A dropped entry has type 0x02, its reason in byte 1, its blob number in bytes 4 to 7 and
                    zeros elsewhere. A thumbnail header has type 0x03 and the blob number, first line, x0,
                    width, height, first row and rows as fed, and zeros in bytes 1 to 3 and 22 to 31. Its
                    rows follow in the same datagram, width bytes each, then zeros to a whole entry. No
                    entry of another type appears outside a group
thumbnail_groups    Every group taken whole is sent exactly once, whole, unless a memory reset followed it.
                    A group taken while the stream was off and never sent fails. Every group offered is
                    taken within 10 line times, not counting time with thumbnails or the stream off, and
                    none is left at the end
records_first       No record follows a thumbnail entry in a datagram, and no record read from the FIFO
                    before a group was taken leaves after that group
thumbnail_latency   In the ``records_first`` cases every record that was not already late when read is
                    sent, on the wire by the line ``close + 7``, and a thumbnail group was waiting on the
                    port or in the unit when it was read
thumbnails_off      From the answer that clears STREAM_CONTROL bit 1, or from the end of a memory reset, to
                    the request that sets it: no group taken in that span is sent, ``thumbnails_enable``
                    stays low, and every record read that was not already late is sent
thumbnail_count     Every THUMBNAILS_DROPPED read lies between its expected value at the request and at the
                    answer. That value is the source's ``thumbnails_dropped`` plus, for each memory reset
                    before it, the last groups of thumbnails that were taken after the reset before and
                    had not started on the wire
thumbnail_reset     ``thumbnail_ready`` is low from the second clock of a memory reset on, no group cut by
                    the reset or taken before it is sent after it, and the group offered in the first clock
                    after the reset is taken and sent once
tb                  No testbench error, and the run finished
==================  ==========================================================================================

The interface page leaves some points open, and the thumbnail checks read it
as follows. A group (a thumbnail header with its rows, or one dropped entry)
is never split between datagrams, and row entries carry no type byte, so
type 0x04 never appears as a byte. With STREAM_CONTROL bit 1 clear the unit
may take groups from the port but must not send them until the bit is set
again, and the same holds for bit 0. Groups held at a memory reset are lost
and counted. A thumbnail counts as sent once its last group has started on
the wire, although the unit settles it only when the datagram has been
passed whole to the MAC, so a reset within that frame is not told apart.

Destination MAC of the stream
-----------------------------

The ``host_mac`` check applies the rule of the interface page (Stream
datagrams) to the frames that the script sent, and never to what the device
made of them. A frame with RX_ER teaches nothing, as one with a bad FCS. The
checker keeps the learnt MAC beside the HOST_IP value that it was learnt
for, and a datagram goes to that MAC while HOST_IP holds that value, and to
the broadcast MAC otherwise. A memory reset clears the learnt MAC and returns
HOST_IP to its reset value. A phy_rx reset leaves both in place.

A datagram that starts within 1 us of the end of a teaching frame may carry
the MAC from before or after it, and so may a datagram that starts between
the end of a HOST_IP write's request and the end of its answer. The learnt
MAC reaches the transmit path about 13 memory clocks after the frame ends on
the wire (receive FIFO crossing, four clocks of judgement, the commit and
``host_mac_known``), and a datagram takes its MAC about 12 clocks before its
first byte. These 25 clocks (200 ns) are counted from the design, and the
margin allows five times as much.

The interface page does not say what a reset does to a frame in flight, so
a teaching frame that ends within 1 us of a memory or phy_rx reset, or
arrives while one is held, may or may not teach. The check then allows both
outcomes until the next frame that teaches or the next memory reset, and the
report lists every datagram that this leaves open.

The ARP request of ``arp_host_moved`` gives the stream its sender MAC
(02:00:00:00:00:33), because the interface page takes the sender MAC of an
ARP request and the Ethernet source of an IPv4 frame. A design that took the
Ethernet source would send to 02:00:00:00:00:44, and one that ignored the
request would stay at host 1. The reply goes to the sender MAC, as ARP
replies do. In ``host_ip_restored`` the write back comes from host 1 while
HOST_IP holds host 2's address, so it teaches nothing, and the window after
its answer must carry host 1's MAC again.

To show that every check can fail, the runner runs the checker again on each
run's capture with one planted fault: a bad FCS, a bad IP
header checksum, a wrong ARP sender address, a lost block access, a
testbench error, a wrong output, a short MDC half period, a slow answer in
reset, a block access before a release, a wrong stream sequence, a changed
record, a lost line end, a record eight lines late, a wrong drop count, a
long FIFO wait, a changed x0 in a thumbnail header, a thumbnail datagram sent
twice, a group taken after a record that it overtook, a loaded record eight
lines late, a group sent while thumbnails are off, a THUMBNAILS_DROPPED read
1,000 too high, the group offered after the reset never taken, a stream
datagram sent to another MAC, the first watched window emptied of its
datagrams, and in every case with control answers a changed answer type.
Each must be reported as a failure of its check.

Results
-------

The figures below are from a run of the default cases with ``bash tests/units/host/run.sh``
at commit a5ba432, and the sequence wrap run from ``--long`` at the same commit.

==============================================  =============================================================
Figure                                          Result
==============================================  =============================================================
Cases                                           71 passed, 0 failed, 4 more with ``--long``
Planted faults                                  78 caught of 78
Access to a domain in reset                     Answered 3 to 4 clocks later than a read of ID
First access after a release                    Reaches its block 60 to 388 ns after the block's reset ends
Release steps                                   The first access that completes moves from access 2 to 3
                                                at step 35 or 36 of 42 in every domain
Burst of 2,048 records                          681 sent, 1,373 dropped late (with 6 more records of a later
                                                line), every sent one on the wire by ``close + 7``
Longest FIFO wait for a read                    1,530 memory clocks
Smallest gap between frames                     22 idle bytes
Sequence wrap run                               65,544 frames in 86 ms of simulation, 1 minute 45 s for the
                                                whole ``--long`` run
Thumbnail groups                                234 fed, 181 taken whole and 178 of them sent once, 53 cut
                                                by a reset and 3 lost to a reset
Records under thumbnail load                    1,128 sent, the latest on the wire by ``close + 6``, and the
                                                4 late ones dropped
Records and thumbnails in one datagram          Never, and a drop is reported in the next datagram even when
                                                it holds only thumbnails
Groups taken with bit 1 clear                   Up to four 64 x 8 groups, sent once the bit is set
First clock after a memory reset                The group is taken 4 clocks after the reset ends, with bit 1
                                                still clear, and sent after the bit is set. The record is read
                                                6 clocks after the reset ends
THUMBNAILS_DROPPED                              Follows the source's count, and grows by 0 and 3 thumbnails
                                                that the unit held at the two memory resets
Stream destination MAC                          298 datagrams: 281 to host 1, 10 to broadcast, 4 to the second
                                                sender MAC of HOST_IP and 3 to host 2. None started within
                                                the margins and none was left open
Watched windows                                 10 windows of 99 to 301 us, each with 1 to 7 datagrams for
                                                which one MAC alone is allowed
==============================================  =============================================================

The ``host_mac`` check was also run at a5ba432 with each of these faults
planted by hand in ``rtl/host/ethernet_receive.sv``. The third takes the
Ethernet source of an ARP request instead of its sender MAC. The fourth sets
``host_mac_known`` only while it is already set or the last frame taught
(``learned && learned_ip == host_ip && (host_mac_known || host_learned)``), so
the stream stays broadcast after HOST_IP moves away and back until a frame
teaches. With each of them every other check passed, and every fault planted in
the capture was still caught.

===================================================  ===========================================
Fault                                                Cases failed by ``host_mac``
===================================================  ===========================================
``arp_sender_is_host <= arp_sender_ip != host_ip;``  ``arp_other_host``, ``arp_host_moved`` and
                                                     ``host_ip_written`` (146 passed, 3 failed)
``arp_sender_is_host <= 1'b0;``                      ``arp_host_moved`` and ``host_ip_written``
                                                     (147 passed, 2 failed)
``host_mac <= source_mac;``                          ``arp_host_moved`` (148 passed, 1 failed)
``host_mac_known`` also needing ``host_learned``     ``host_ip_restored`` (148 passed, 1 failed)
===================================================  ===========================================

What is not checked
-------------------

* The data field of a write in a RESPONSE, the answer to an opcode other
  than 1 and 2, the bytes 16 to 23 of a RESPONSE and the status of a write to
  a read-only register are not checked, because the interface page does not
  give them. A write to a read-only register must still have no effect.
* Every frame from HOST_IP that the device does not answer comes from host
  1's MAC, which the device has already learnt. These are the ARP request
  for another address and the ARP reply of ``arp_reply`` and the dropped
  datagrams of ``malformed_dropped`` and ``address_change``. A design that
  learnt only from the frames that it answers would pass, and so would one
  that also learnt from an ARP reply or a frame with IP options.
* No datagram follows a phy_rx reset, and no memory reset follows a write of
  HOST_IP or HOST_PORT. The headers check takes both registers from the
  commands alone.
* No unlisted address is sent to a domain held in reset, because the
  interface page does not say whether status 1 or 2 applies.
* ``reset_event`` is driven as the one-clock pulse that the top level makes.
  The level that the host design page describes is not driven.
* Only the ``sequence_wraps`` run drives the session to sequence 65,535, and
  it runs only with ``--long``.
* MDIO and PHY register access are not exercised.
* A dropped entry is never offered while bit 1 is clear, because the
  interface page does not say whether bit 1 holds those back too.
* The thumbnail header's bytes 1 to 3 and 22 to 31 are checked to be zero,
  as fed, although the interface page does not list them.
* The order of groups on the wire is only noted, because the interface page
  does not give it.
* The testbench drives ``thumbnails_dropped`` itself, so the count of
  THUMBNAILS_DROPPED is tested only for its wiring and its reset. Whether
  the cutter counts every dropped entry is for the memory domain's tests.
* The PHY models have no setup or hold, no clock jitter and no skew between
  the RGMII pins, so the I/O timing of the interface is not tested.
* The receive FIFO is never filled by back-to-back frames at the largest
  clock offset, and a third datagram arriving while both request slots are
  full is not sent.
* The line number keeps counting while the pixel domain is in reset, which
  the top level does not do.
