====================================
Zaratite-SVT Interface Specification
====================================

The block ``zaratite`` has five hit stream ports and a road port on the west
and north edges, a track port on the east edge and an AXI4-Lite slave on the
south edge. The data ports run on ``clk`` (8.317 ns) and the AXI4-Lite port on
``aclk`` (16.634 ns), which rises on every second rising edge of ``clk``. The
design behind the ports is described in the specification
(doc/specification.rst).


1 Ports
=======

The top-level ports are listed below. The parameter ``WINDOW_DEPTH`` is 16 in
every delivered block and may be set from 4 to 16. ``L`` runs from 0 to 4,
streams 0 to 3 carrying the silicon layers and stream 4 the seed layer. The last column gives the value of
each output while the reset behind it is asserted.

====================  ===  =====  ======  =========  =========================================
Port                  Dir  Width  Clock   In reset   Description
====================  ===  =====  ======  =========  =========================================
``clk``               in       1                     core clock
``aclk``              in       1                     AXI4-Lite clock, half rate, phase aligned
``rst_n``             in       1  async              core reset, active low
``aresetn``           in       1  async              AXI4-Lite reset, active low
``test_mode``         in       1  static             1 in scan mode, bypasses the reset
                                                     synchronizers
``scan_en``           in       1  clk                scan shift enable
``scan_in[7:0]``      in       8  clk                scan chain inputs (chain 7 on ``aclk``)
``scan_out[7:0]``     out      8  clk                scan chain outputs (chain 7 on ``aclk``)
``hitL_valid``        in       1  clk                hit word valid
``hitL_ready``        out      1  clk     0          hit word ready
``hitL_word[22:0]``   in      23  clk                hit word (section 4)
``road_valid``        in       1  clk                road word valid
``road_ready``        out      1  clk     0          road word ready
``road_id[8:0]``      in       9  clk                road ID, or event parity in bit 0
``road_end``          in       1  clk                end of the event's road list
``track_valid``       out      1  clk     0          track word valid
``track_ready``       in       1  clk                track word ready
``track_data[63:0]``  out     64  clk     undefined  track or end-of-event word (section 4)
``axi_awvalid``       in       1  aclk               write address valid
``axi_awready``       out      1  aclk    0          write address ready
``axi_awaddr[15:0]``  in      16  aclk               write byte address
``axi_wvalid``        in       1  aclk               write data valid
``axi_wready``        out      1  aclk    0          write data ready
``axi_wdata[31:0]``   in      32  aclk               write data
``axi_wstrb[3:0]``    in       4  aclk               write byte strobes
``axi_bvalid``        out      1  aclk    0          write response valid
``axi_bready``        in       1  aclk               write response ready
``axi_bresp[1:0]``    out      2  aclk    undefined  write response
``axi_arvalid``       in       1  aclk               read address valid
``axi_arready``       out      1  aclk    0          read address ready
``axi_araddr[15:0]``  in      16  aclk               read byte address
``axi_rvalid``        out      1  aclk    0          read data valid
``axi_rready``        in       1  aclk               read data ready
``axi_rdata[31:0]``   out     32  aclk    undefined  read data
``axi_rresp[1:0]``    out      2  aclk    undefined  read response
====================  ===  =====  ======  =========  =========================================

Every output is driven by a flip-flop, and ``road_valid``, ``road_id`` and
``road_end`` go straight into flip-flops. The AXI4-Lite port has no PROT
signals. An output marked undefined carries no meaning while its valid is low.


2 Transfers
===========

A word is transferred on a rising edge of the port's clock at which valid and
ready are both high. Once the block raises ``track_valid``, ``axi_bvalid`` or
``axi_rvalid``, it holds the valid and the data until the transfer, unless a
reset clears them. A hit or road source may lower valid before its word is
transferred.

``hitL_ready`` is low while stream ``L`` has closed the half that it would
write next and that half has not been released. A stream can therefore run up
to two events ahead of the fitter. ``road_ready`` is high when the road FIFO
has room for the word that may already be in flight, so the port holds at
most eight road words that screening has not taken. ``track_valid`` is high
while the output buffer holds a word.

The AXI4-Lite slave serves one access at a time, from its acceptance to the
transfer of its response. A write needs both the AW and the W channel, and
``axi_awready`` and ``axi_wready`` are raised together, so the address and the
data are accepted on the same edge. A read needs the AR channel. When a write
and a read both wait, the write is accepted first. A write waits only once
both AW and W are valid, so a read is accepted ahead of a write that shows
only one of them.


3 Port timing
=============

Each budget below is the delay outside the block, counted from the mean
arrival of the port's clock at the block's registers. The same budget applies
to inputs (input delay) and outputs (output delay), and the minimum delay
outside the block is 0 ns for all ports.

=====================  ======================================  ======  ========  =============
Interface              Ports                                   Clock   Budget    Share
=====================  ======================================  ======  ========  =============
hit streams            ``hit*``                                clk     3.743 ns  45% of clk
road                   ``road_*``                              clk     5.41 ns   65% of clk
track                  ``track_*``                             clk     3.33 ns   40% of clk
AXI4-Lite              ``axi_*``                               aclk    8.317 ns  50% of aclk
scan, ``func`` mode    ``scan_in``, ``scan_en``, ``scan_out``  clk     4.159 ns  50% of clk
all ports, ``shift``   all                                     both    20.0 ns   50% of 40 ns
=====================  ======================================  ======  ========  =============

The scan ports of chain 7 are timed against ``aclk``. ``rst_n`` and
``aresetn`` are asynchronous and enter the reset synchronizers, and
``test_mode`` is static, so none of the three has a budget in ``func`` mode.


4 Word formats
==============

The hit word has the fields below. A word with ``end_of_event`` set closes the
stream's event and carries no hit, so its superstrip and hit fields are
ignored. An empty layer sends one such word. The coordinates that the fitter
takes from the hit field are given in the specification, section 2.

=====  ================  ================================================
Bits   Field             Meaning
=====  ================  ================================================
22     ``end_of_event``  closes the event on this stream
21     ``parity``        event parity, compared with the writer's parity.
                         The word is stored in, or closes, the writer's
                         current half whatever its parity.
20:16  ``superstrip``    superstrip 0 to 31
15:0   ``hit``           coordinate in bits 11:0 on layers 0 to 3, phi in
                         bits 7:0 and curvature in bits 15:8 on layer 4
=====  ================  ================================================

A road word is ``{road_end, road_id[8:0]}``. With ``road_end`` clear,
``road_id`` is the road. With ``road_end`` set, the word closes the event's
road list, ``road_id[0]`` is the event's parity and ``road_id[8:1]`` is
ignored. Roads arrive in event order, and an event with no roads sends only
its ``road_end`` word.

The track word has the fields below. d0, phi and curvature are 14-bit two's
complement values, and the chi-square is unsigned.

=====  ================  ================================================
Bits   Field             Meaning
=====  ================  ================================================
13:0   ``d0``            impact parameter
27:14  ``phi``           azimuth
41:28  ``curvature``     curvature
57:42  ``chi_square``    chi-square, saturated at 65,535
58     ``parity``        parity of the track's event
59     ``end_of_event``  0 for a track
63:60                    0
=====  ================  ================================================

An end-of-event word has bit 59 set, the event's parity in bit 58, and all
other bits 0. Events leave in order. Each event's surviving tracks leave in the
order in which their combinations were dispatched, followed by the event's
end-of-event word, which is sent also when the event has no track.

The road map word for road ``n`` has the fields below.

=====  ===========  ================================================
Bits   Field        Meaning
=====  ===========  ================================================
31     ``enable``   0 drops the road
30:25  ``set``      constant set 0 to 63
24:20  ``ss4``      superstrip of layer 4 (seed)
19:15  ``ss3``      superstrip of layer 3
14:10  ``ss2``      superstrip of layer 2
9:5    ``ss1``      superstrip of layer 1
4:0    ``ss0``      superstrip of layer 0
=====  ===========  ================================================

A constant bank entry is addressed by ``{set[5:0], step[2:0]}``. Steps 0 to 5
hold the coefficients of x0 to x5 and step 6 the offsets, and step 7 is unused.
Each entry holds three 16-bit two's complement constants as listed below.

=====  ==================  ==================
Bits   Bank A              Bank B
=====  ==================  ==================
15:0   d0 (lane 0)         chi 0 (lane 3)
31:16  phi (lane 1)        chi 1 (lane 4)
47:32  curvature (lane 2)  chi 2 (lane 5)
63:48  unused              unused
=====  ==================  ==================


5 Registers
===========

The AXI4-Lite address is a 16-bit byte address, and bits 1:0 are ignored.
Registers are 32 bits wide, and ``axi_wstrb`` is honoured byte by byte. The
register map is listed below.

===============  ================  ===========  ==========  ===============================================
Address          Name              Access       Reset       Content
===============  ================  ===========  ==========  ===============================================
0x0000           CONTROL           RW           0x0         bit 0 ``run``
0x0004           STATUS            see below    0x1         bit 0 ``idle``, bit 1 ``hit_parity_error``,
                                                            bit 2 ``road_parity_error``, bit 3 ``hit_overflow``,
                                                            bit 4 ``track_stall`` (revision 0x14 and later)
0x0008           DROPPED_HITS      RO           0x0         bits 15:0, hits dropped, saturating at 65,535
0x000C           FIT_COUNT         RO           0x0         combinations dispatched
0x0010           TRACK_COUNT       RO           0x0         tracks sent on the track port
0x0014           EVENT_COUNT       RO           0x0         end-of-event words sent on the track port
0x0018           WINDOW            RO           depth       ``WINDOW_DEPTH``
0x001C           IDENTITY          RO           0x5A530015  bits 31:16 block code 0x5A53, bits 15:8 variant
                                                            0x00, bits 7:0 revision 0x15
0x1000-0x17FC    MAP               RW, table                road map word ``n`` at 0x1000 + 4n
0x2000-0x2FFC    CONST_A           RW, table                bank A entry ``{set, step}`` at 0x2000 + 8 x entry,
                                                            bits 31:0 at +0 and bits 63:32 at +4
0x3000-0x3FFC    CONST_B           RW, table                bank B, laid out as CONST_A
===============  ================  ===========  ==========  ===============================================

Bits not listed read 0. STATUS bit 0 is read-only, and bits 4:1 are sticky and
cleared by writing 1 with ``axi_wstrb[0]`` set. ``idle`` is 1 when the run bit is clear, the generator is
between events and no fit or end marker is in the pipeline (specification,
section 6.5). ``hit_parity_error`` is set by a word on any hit stream, end of
event words included, whose parity differs from its writer's event parity.
``road_parity_error`` is set by a ``road_end`` word whose parity differs from
the event being screened. ``hit_overflow`` is set by each dropped hit.
``track_stall`` is set at each ``clk`` edge at which ``track_valid`` is 1 and
``track_ready`` is 0, so it tells software that the track port held words back,
which withholds credits and slows dispatch (specification, section 6.3). The
32-bit counters wrap at 2^32, and all counters are cleared only by the core
reset. The tables are not cleared by any reset, and their contents are
undefined after power-up.

IDENTITY tells software which block and which release it talks to. The block
code 0x5A53 is the same in every release and variant of this block. The
variant is 0 for this block. A derived block gets a variant number of its own
only where software sees a difference: another window depth, map or constant
bank size, hit store depth, counter width or register map. The faster grade and
the compact derivative differ from release 1.1 in timing and in the width of
the hit store macros, which software never sees, so both read variant 0 and
revision 0x11 (specification, sections 16 and 18). The revision counts releases, with the major release in bits
7:4 and the minor release in bits 3:0, so release 1.1 reads 0x11, release
1.4 reads 0x14 and release 1.5 reads 0x15. Release 1.5 is release 1.4 at
lower power, and at its ports and registers it behaves as release 1.4 cycle
for cycle, IDENTITY aside (specification, section 20). Releases 1.2.1, 1.3.1
and 1.5.1 read the revision of releases 1.2, 1.3 and 1.5. They differ from
them only in the reset handling of section 7, which releases 1.0 to 1.5 do
not meet for an access that the core performs in its first cycle after a
core reset, or for readies waiting when a core reset starts
(specification, section 21). Releases 1.1, 1.2, 1.2.1, 1.3 and 1.3.1 read
STATUS bit 4 as 0, and software relies on ``track_stall`` only where the
revision is 0x14 or later. IDENTITY
does not depend on any reset. Release 1.0 has no IDENTITY register and answers
an access to 0x001C with DECERR, so software reads 0x001C first and takes a
DECERR as release 1.0. It compares the block code and the variant for
equality, and the revision for a minimum, before it relies on a feature that a
later release added.

The responses are as follows.

- Register accesses get OKAY (0). A write to a read-only register or bit is
  ignored and gets OKAY.
- A table access gets OKAY only when ``run`` is 0 and ``idle`` is 1 in the cycle
  in which the core performs it. Otherwise it gets SLVERR (2), has no effect,
  and a read returns 0.
- Any other address gets DECERR (3), has no effect, and a read returns 0.
- A table write changes only the bytes of the addressed 32-bit half whose
  strobes are set, through the SRAM bit mask.


6 Concurrent requests
=====================

The outcomes where two requests can reach one address or resource are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Table access while ``run`` = 1 or ``idle`` = 0
     - SLVERR, no effect, read data 0. Screening and fitter reads and table
       accesses cannot reach the map or a constant bank in the same cycle.
   * - Clearing of the run bit during an event
     - Every event whose first road word has been screened finishes,
       end-of-event word included. These are the event being dispatched and
       at most the next one. No word of a later event is screened until
       ``run`` is set.
   * - An AXI4-Lite write and read waiting together
     - The write is accepted first. A read of the same address returns the
       written data.
   * - A table write followed by a read of the same entry
     - The read returns the written data.
   * - Two hits to one superstrip in consecutive cycles
     - They take consecutive slots. The count is read and written every
       cycle, so no slot is skipped or used twice.
   * - A hit into a superstrip that already holds 8 hits
     - The hit is dropped and not written, DROPPED_HITS counts it and
       STATUS.hit_overflow is set. The stream is not stalled.
   * - Hits dropped on several streams in one cycle
     - DROPPED_HITS increases by the number of dropped hits, saturating at
       65,535.
   * - A sticky STATUS bit set by the core in the cycle in which a write
       clears it
     - The bit stays set.
   * - A counter read in a cycle in which the counter changes
     - The read returns the value before the change.
   * - A write to IDENTITY and a read of it waiting together
     - The write is accepted first, gets OKAY and changes nothing. The read
       returns the block's IDENTITY (0x5A530014 in release 1.4, 0x5A530015 in
       release 1.5).
   * - A constant entry written while the block is idle, and a later fit of
       the same set
     - The fit uses the new words. Release 1.5 holds the last set read from
       the banks, and any write to either bank, or the core reset, makes the
       next fit read them again.
   * - Hit store write and read
     - They always use different halves. A writer writes a half only until
       it closes it, and the generator reads a half only after all five
       writers have closed it and until it releases it.
   * - Counter clear and hit write
     - They always use different halves, for the same reason.
   * - A track that matches several open window entries
     - Every matching open entry with a higher chi-square is killed in the
       same cycle. The track is discarded if any matching open entry has a
       chi-square lower than or equal to its own, and otherwise accepted.
   * - Equal chi-squares
     - The older track (the open entry) survives and the newcomer is
       discarded.
   * - Matching tracks in different orders
     - The outcome follows the arrival order (specification, section 7), which
       is fixed by the road order and the odometer order.
   * - A track and a closed entry with equal identities (events N and N+2)
     - No match.
   * - End marker and fit at the window
     - They cannot meet in the same cycle, because a marker is dispatched
       only in a cycle without a combination.


7 Resets
========

A core reset is in force from the assertion of the synchronized ``rst_n``
until its deassertion, and an AXI reset likewise for ``aresetn``. The minimum
lengths and the reasons for them are given in the specification, section 9.
The behaviour at the ports is as follows.

- During a core reset ``hitL_ready``, ``road_ready`` and ``track_valid`` are
  0, and words held in the block are lost. After it, the next word on each hit
  stream and on the road port starts an event of parity 0.
- A core reset clears the sticky STATUS bits, the counters and CONTROL to
  the values in the register map. An AXI reset leaves them as they are.
- During an AXI reset all AXI4-Lite readies and ``axi_bvalid`` and
  ``axi_rvalid`` are 0.
- The AXI4-Lite side sees the core reset through a register. Its readies are 0
  from the first ``aclk`` edge after the core reset asserts until the core
  reset has ended. An access accepted on that first edge is held and
  performed by the core after the reset.
- A transfer offered from the first cycle after a reset pin rises is
  accepted by the sixth edge of the port's clock after the pin rises,
  provided the logic behind the port has room.

An access between the clocks passes through the five phases below. The table
gives the outcome of a reset asserted in each phase. "Both" means both resets
asserted in the same ``aclk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Phase
     - State
     - AXI reset alone
     - Core reset alone
     - Both
   * - 1 Request raised
     - ``request`` high, not yet taken by the core
     - The request is cleared before the core takes it. No effect, no
       response.
     - The access waits and is performed after the reset, with the state
       after the reset (``run`` 0, ``idle`` 1, counters 0), and gets its
       normal response.
     - No effect, no response.
   * - 2 Core performs the access
     - taken by the core, ``acknowledge`` low
     - The access completes in the core. Its response is lost.
     - The access is abandoned and performed again, whole, after the reset,
       with a normal response. The outcome is that of one access after the
       reset, because no register has a read side effect and a repeated
       write stores the same data.
     - No response. Registers are at their reset values. A table write
       leaves either the old or the new word, and a read has no effect.
   * - 3 Acknowledge raised
     - response held in the core, not yet taken by the ``aclk`` side
     - The access is done. Its response is lost.
     - The acknowledge and response are cleared before the ``aclk`` side
       takes them, and the access is performed again after the reset, as in
       phase 2.
     - No response. Registers are at their reset values. A table write
       leaves either the old or the new word, because the SRAM write can
       follow the acknowledge by one cycle.
   * - 4 Request falls
     - response on B or R, ``acknowledge`` high
     - The access is done. The response is lost unless the master has taken
       it.
     - The response reaches the master. Registers return to their reset
       values, and a table write stays.
     - The access is done. The response is lost unless taken. Registers are
       at their reset values, and a table write stays.
   * - 5 Acknowledge falls
     - handshake complete, response may still wait on B or R
     - The response is lost unless the master has taken it.
     - The response reaches the master. Registers return to their reset
       values, and a table write stays.
     - As for the AXI reset alone, with registers at their reset values.

After an AXI reset alone the slave accepts no new access until
``acknowledge`` is low. The core lowers it before an AXI reset of the minimum
length ends (specification, section 9), so the first access after the reset
is not held back.
