=============================
Alness-TRK integration notes
=============================

Alness-TRK is one flat hard block, placed once per die beside the RF front end and its PLL.
It takes its samples from the RF ADC, its core clock from the PLL and its register access
from the chip's shared register ring, and it sends measurement records to the application
side. The outline is 2,625.60 by 1,750.14 um (1.5:1, long side east-west), fixed at RTL
freeze, with ``LANES`` = 3. The ports and their behaviour are in *Alness-TRK interface*, and
the floorplan is derived in *Alness-TRK specification*, section "Floorplan".

Positions below are those of run r20, the signed-off layout of release 1.1, read from the DEF
of its timing ECO. r20 repeats the layout of release 1.0 (run r19) stage by stage. Pins,
macros, keep-out and power grid are all fixed by the end of placement and the ECO does not move
them. Coordinates are in microns from the block's south-west corner. The figures of r20 in this
document were printed by ``make integration-figures`` from r20's build.

Release 1.2 (run r21) is a functional ECO on r20's routed database: register map revision 2,
with new gates in free sites and only their nets routed again. Its ports, pins, outline,
placement, macros, power grid and clock tree are those of r20, which the sign-off command's
frozen check holds, so every position and pin figure below is also release 1.2's. ``make
eco1-views`` writes its views into ``build/eco1/views/`` from
``build/flow/results/ihp-sg13g2/alness_trk/eco1/6_final.odb``, and ``make eco1-views-check``
reads them back as for the release.

Pins
====

Each interface has its own edge, next to the logic that serves it. The floorplan script
gives each group of pins a range in a stretch of edge that no macro covers, and the flow
places the pins inside it after the first placement. The accumulator and nav-bit SRAMs stand
upright on the east edge and the measurement stream takes the stretch between them, so the
core's scan pins share the north edge with the ring.

.. list-table:: Pins by edge in r20
   :header-rows: 1
   :widths: 8 36 9 24 23

   * - Edge
     - Pins
     - Layer
     - Range set by the floorplan
     - Placed
   * - west
     - ``clk_smp``, ``rst_smp_n``, ``smp_data[1:0]``, ``scan_smp_in``, ``scan_smp_out``
       (6 pins)
     - Metal3
     - y = 845.07 to 1,053.40, 5 um clear of the keep-out and of the sample ring
     - y = 878.22 to 1,052.94
   * - north
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_valid``, ``ring_in_first``,
       ``ring_in_data[31:0]``, ``ring_out_valid``, ``ring_out_first``,
       ``ring_out_data[31:0]``, ``scan_ring_in[2:0]``, ``scan_ring_out[2:0]``,
       ``scan_core_in[38:0]``, ``scan_core_out[38:0]`` (154 pins)
     - Metal2
     - x = 1,894.56 to 2,302.24, 20 um clear of lane 1's history and of the channel-state
       SRAM
     - x = 1,895.52 to 2,301.60
   * - east
     - ``meas_valid``, ``meas_last``, ``meas_data[63:0]``, ``meas_ready`` (67 pins)
     - Metal3
     - y = 793.26 to 955.12, 5 um clear of the accumulator and of the nav-bit SRAM
     - y = 793.38 to 848.82
   * - south
     - ``clk_core``
     - Metal2
     - fixed in the middle of the trunk channel, x = 686.64
     - x = 686.88, on the nearest track
   * - south
     - ``rst_core_n``, ``scan_en``, ``test_mode``
     - Metal2
     - x = 661.64 to 711.64, in the trunk channel beside ``clk_core``
     - x = 661.92 to 710.88

The trunk channel is the 60 um strip just east of the keep-out (x = 656.64 to 716.64), so
``clk_core`` enters 30 um from the keep-out's east edge. The exact shape of every pin is in
the LEF view. The supply pins are described under `Power`_.

Port timing
===========

The block meets these budgets at its pins, with each input driven by an ``sg13g2_buf_4`` and
each output driving 25 fF. They are the specification's, as ``constraints/ports.sdc`` sets
them for both modes.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 12 27 27

   * - Ports
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
   * - ``smp_data[1:0]``
     - ``clk_smp``
     - 24.0, 2.0
     -
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data[31:0]``
     - ``clk_ring``
     - 22.0, 0
     -
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data[31:0]``
     - ``clk_ring``
     -
     - 25.0, 0
   * - ``meas_ready``
     - ``clk_core``
     - 4.2, 0
     -
   * - ``meas_valid``, ``meas_last``, ``meas_data[63:0]``
     - ``clk_core``
     -
     - 3.8, 0
   * - ``scan_smp_in``, ``scan_smp_out``
     - ``clk_smp``
     - a quarter of the period, 0
     - a quarter of the period, 0
   * - ``scan_ring_in``, ``scan_ring_out``
     - ``clk_ring``
     - a quarter of the period, 0
     - a quarter of the period, 0
   * - ``scan_core_in``, ``scan_core_out``, ``scan_en``
     - ``clk_core``
     - a quarter of the period, 0
     - a quarter of the period, 0
   * - ``test_mode``
     - none
     - static, held by case analysis (low in ``func``, high in ``shift``)
     -
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_ring_n``
     - none
     - asynchronous, at most 8.0 ns from the pin to the flops that it reaches, no hold check
     -

A quarter of the period is 15.27 ns on ``clk_smp``, 12.5 ns on ``clk_ring`` and 2.083 ns on
``clk_core`` in functional mode, and 10 ns on every clock in scan shift. ``scan_en`` is held
low by case analysis in ``func`` and high in ``shift``, and its budget applies to the paths
that the flow repairs with it free. Samples are valid from 24 ns after the rising edge of
``clk_smp``, which leaves 37.09 ns before the next rising edge captures them.

Note that every budget counts from the mean arrival of its clock at the block's registers,
not from the clock pin (``at_mean_arrival`` in ``constraints/ports.sdc``). That is the block's
internal view. At the chip the block is timed from its pins through its Liberty view, whose
arcs include the block's own insertion delay. For r20 the views give these figures, worst
over each group of pins, outputs at 25 fF. They are views of the ECO's routed database.

.. list-table:: Liberty arcs at the pins, r20
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Ports
     - Clock to output, slow, max (ns)
     - Clock to output, fast, min (ns)
     - Setup, slow, max (ns)
     - Hold, max over corners (ns)
   * - ``smp_data``
     -
     -
     - 0.662
     - -0.103 (fast)
   * - ``ring_in_*``
     -
     -
     - 6.601
     - 0.077 (slow)
   * - ``ring_out_*``
     - 1.355
     - 0.520
     -
     -
   * - ``meas_ready``
     -
     -
     - 0.914
     - 1.423 (slow)
   * - ``meas_valid``, ``meas_last``, ``meas_data``
     - 3.568
     - 1.230
     -
     -
   * - ``scan_smp_in``, ``scan_smp_out``
     - 1.221
     - 0.490
     - 0.261
     - 0.002 (fast)
   * - ``scan_ring_in``, ``scan_ring_out``
     - 1.295
     - 0.534
     - 0.492
     - 0.085 (slow)
   * - ``scan_core_in``, ``scan_core_out``
     - 4.196
     - 1.223
     - 0.099
     - 1.820 (slow)

The inputs on ``clk_core`` carry a large hold requirement at the pin (1.820 ns for
``scan_core_in`` at the slow corner) because the block's insertion delay lies between the
pin and the capturing flop. The chip's own clock tree to its drivers of these pins must be
balanced against it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 13 14 13 20 13 13 14

   * - Clock
     - Functional
     - Scan shift
     - Source
     - Setup uncertainty
     - Hold uncertainty
     - Ports timed against it
   * - ``clk_core``
     - 120 MHz (8.333 ns)
     - 25 MHz
     - chip PLL
     - 250 ps
     - 50 ps
     - ``meas_*``, ``scan_core_*``, ``scan_en``
   * - ``clk_smp``
     - 16.368 MHz (61.094 ns)
     - 25 MHz
     - RF ADC
     - 1.8 ns
     - 50 ps
     - ``smp_data``, ``scan_smp_*``
   * - ``clk_ring``
     - 20 MHz (50 ns)
     - 25 MHz
     - chip register ring
     - 1.5 ns
     - 50 ps
     - ``ring_*``, ``scan_ring_*``

The three clocks are asynchronous to each other, and the block synchronizes its crossings
itself. Inside the block every crossing is bounded to 8.0 ns of wire and logic with no hold
check (``constraints/crossings.sdc``). The chip needs no phase relation between the clocks and
must not add one in its constraints. All timing targets are met at the slow corner (1.08 V,
125 C, 5% OCV) and must hold at the fast corner too. Release 1.0 meets them at all three corners.

On r20's ECO layout the project's clock report (``flow/clock_report.tcl``, extracted
parasitics with the capacitance scaled by 1.12, slow corner, the constraints' 5% late derate,
flops and macro clock pins) reads:

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 18 18

   * - Clock
     - Insertion delay (ns)
     - Skew (ns)
     - Skew limit (ns)
     - Insertion limit (ns)
   * - ``clk_core``
     - 2.176 to 2.573
     - 0.397
     - 0.6
     - 2.7
   * - ``clk_smp``
     - 0.557 to 0.661
     - 0.104
     - 0.8
     -
   * - ``clk_ring``
     - 0.746 to 0.781
     - 0.034
     - 0.8
     -

Each Liberty view is one file for one corner and holds all three clocks. It is written in
functional mode, with propagated clocks, no source latency and the corner's extracted
parasitics, so every arc counts from the clock pin. The insertion of each clock stands in the
view as its ``max_clock_tree_path`` and ``min_clock_tree_path``. For ``clk_core`` in r20
these read 1.988 to 2.395 ns at the slow corner, 1.276 to 1.547 ns at the typical one and
0.868 to 1.069 ns at the fast one.

.. list-table:: Liberty views
   :header-rows: 1
   :widths: 26 30 44

   * - File
     - Corner
     - Cells and SRAMs
   * - ``alness_trk_slow.lib``
     - 1.08 V, 125 C
     - wire capacitance 1.12 times nominal
   * - ``alness_trk_typ.lib``
     - 1.20 V, 25 C
     - nominal extraction
   * - ``alness_trk_fast.lib``
     - 1.32 V, -40 C (SRAMs -55 C)
     - wire capacitance 0.88 times nominal

The kit's SRAM fast view is characterized at -55 C, the cells' at -40 C. The Liberty views
model functional mode only. Scan shift is covered by the shift-mode SDC of the hand-off,
which the chip's test timing reads with the netlist and SPEF.

Resets
======

The three resets (``rst_core_n``, ``rst_smp_n``, ``rst_ring_n``) are active low, taken
asynchronously and released through a two-flop synchronizer in their own domain, so the chip
may drive them from any clock or none. A domain leaves reset on the second rising edge of its
own clock after the pin rises, or one edge later if the pin rises close to an edge. A pulse
of any length that meets the flops' minimum reset pulse width has its full effect, and no
clock needs to run while the pin is low.

Each reset may be used alone. No port takes a transfer while the logic behind it is in
reset. What the chip sees at the ports is this:

.. list-table:: One reset alone, at the ports
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - ``rst_smp_n``
     - ``rst_core_n``
     - ``rst_ring_n``
   * - ``smp_data``
     - ignored from the fall of the pin, and sample 0 is taken at the third rising edge of
       ``clk_smp`` that sees the pin high
     - still captured
     - still captured
   * - ``ring_*``
     - unaffected
     - through traffic is forwarded, requests for this node are nak'd while the core and
       its queue handshakes are in reset, and every request taken and not yet answered is
       answered with a nak
     - outputs held at 0 and inputs ignored, forwarding resumes with the first header word
       after the reset, and requests for this node are nak'd for a few cycles more
   * - ``meas_*``
     - records go on
     - ``meas_valid`` low from the fall of the pin, a record whose first beat has left is
       cut, and after the reset the stream stays idle until software enables it again
     - records go on

The exact bounds in ``clk_ring`` cycles, and what happens to registers, channels and
commands, are in *Alness-TRK interface*, section "Resets". A record cut by a core reset
shows at the receiver as a first beat followed by another first beat, and the receiver
discards the first.

At power-up we assert all three resets with the clocks starting and release them in any
order once the clocks run. The handshakes between domains finish only while both clocks of
a pair run, so a domain whose partner clock is stopped stays blocked until that clock starts.
After the release, software reads ``ID``, writes ``BSYNC`` and ``LOOP_GAINS`` if their reset
values (0x0804 and 0x5532) do not suit the receiver, sets ``CONTROL`` and then starts
channels.

Register ring
=============

The block's address on the register ring is the top-level parameter ``NODE_ID``, 4 bits,
default 3. It is fixed at synthesis, so the hand-off views are built for one value, and a
chip that needs another number takes views rebuilt with it.

The ring master must follow the master rules of *Alness-TRK interface*. In particular it
retries every nak. Besides a full queue or a core reset, a nak also answers a
``CMD_TRIGGER`` write while an earlier command still waits in the block, so a master that
gives up after a few retries must treat that as a busy block, not as a fault.

Scan and test mode
==================

Every flop is a scan flop, and chains stay within one clock domain with at most 300 flops
each. The chains are stitched by location after the first placement, so their order is that
of the layout and is read from the netlist view.

.. list-table:: Chains in r20
   :header-rows: 1
   :widths: 14 34 12 14 26

   * - Domain
     - Ports
     - Chains
     - Flops
     - Flops in a chain
   * - ``clk_core``
     - ``scan_core_in[38:0]``, ``scan_core_out[38:0]``
     - 39
     - 10,672
     - 260 to 274
   * - ``clk_smp``
     - ``scan_smp_in``, ``scan_smp_out``
     - 1
     - 71
     - 71
   * - ``clk_ring``
     - ``scan_ring_in[2:0]``, ``scan_ring_out[2:0]``
     - 3
     - 589
     - 195 to 197

The counts come from the scan shift simulation (``make scan-shift-final``) on r20's ECO
netlist, where all 43 chains gave their patterns back after 374 cycles at 25 MHz.

.. list-table:: Test pins
   :header-rows: 1
   :widths: 18 14 14 54

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Effect
   * - functional
     - 0
     - 0
     - normal operation
   * - shift
     - 1
     - 1
     - chains shift on all three clocks at 25 MHz, clock gates held open, resets taken
       straight from the pins
   * - capture
     - 0
     - 1
     - capture edges with the gates open and the resets from the pins

Both test pins must be tied or driven low in functional operation, because ``test_mode``
also bypasses the reset synchronizers. The hand-off constraints cover the functional and
shift modes only. No SDC describes a capture cycle, so capture timing has not been checked,
and no test patterns are delivered beyond the shift simulation's.

PLL keep-out
============

The south-west corner of the block is reserved for the PLL's VCO and loop filter. It is
656.64 by 840.07 um (25% of the width, snapped to the site grid, by 48% of the height),
551,624 um2 or 12.00% of the outline, as r20's floorplan check reads it. It is a placement
blockage and a routing obstruction on Metal1 to Metal5. A read of r14's ECO DEF found no
instance and no signal wire inside it; r20's DEF has not been read that way.
The ``clk_core`` pin sits 30 um east of it, so the PLL output reaches the block over a short
route.

Two things of the block do reach into the corner:

- The block's TopMetal1 supply straps run the full height of the core, across the corner
  like everywhere else (see `Power`_), so the PLL cannot use TopMetal1 there. The drop
  analysis also took the chip's TopMetal2 straps as crossing the corner.
- The LEF view obstructs the whole outline on Metal1 to TopMetal1, corner included
  (``write_abstract_lef -bloat_occupied_layers``). A chip tool therefore sees the corner as
  taken, and the PLL has to be placed into it against that obstruction until the abstract
  leaves the corner open.

Power
=====

The block's supply pins are its TopMetal1 straps. They are vertical, 4 um wide and run from
y = 3.56 to 1,746.58 um. VSS straps stand at x = 35.76 + 60k and VDD straps at x = 65.76 + 60k
um, so the two nets alternate every 30 um and each has a strap every 60 um (44 VSS and 43 VDD
straps across the core). A few shorter TopMetal1 pieces stand in the channels between
neighbouring SRAMs, and the LEF lists them with the straps. Below TopMetal1 the grid has
Metal1 rails, which join the straps directly, and horizontal Metal5 straps (2.2 um wide at a
20 um pitch) over the flat SRAMs only. The block draws nothing on TopMetal2, which belongs to
the chip.

The chip feeds the block from horizontal TopMetal2 straps that cross the block's TopMetal1
straps, and the vias at those crossings are the block's supply sources. The sign-off drop
analysis assumed these chip straps:

.. list-table:: Chip TopMetal2 straps assumed by the drop analysis
   :header-rows: 1
   :widths: 14 36 25 25

   * - Net
     - Strap centres (um from the block's south edge)
     - Pitch of the net
     - Sources
   * - VDD
     - y = 25 + 100k, from 25 to 1,725
     - 100 um
     - 778
   * - VSS
     - y = 75 + 100k, from 75 to 1,675
     - 100 um
     - 754

So the chip straps alternate every 50 um, and they cover the whole block, keep-out
included. ``flow/power_sources.py`` writes one source at every crossing of such a strap with a
strap of the same net into ``signoff/alness_trk.power.toml`` (``make power-sources``), and the
sign-off command feeds each net at those points as ideal sources. The grid is drawn at the
floorplan, so every later database of a run gives the same points.
A chip with another strap pitch needs the file written again with ``--pitch`` and the drop
analysis run again, since the make target uses the default of 100 um.

The limit is 3% of the supply on each rail, from those ideal sources. The sign-off command
read 0.043% on VDD and 0.041% on VSS (0.516 and 0.492 mV) at the workload's 60.21 mW on
r20's ECO layout. The drop in the chip's grid down to the crossings adds to the block's, so
the chip's budget must leave room for the block's share.

Fill and density
================

The block is handed over without metal or active fill, and the chip's fill must cover it.
The kit's density rules are not part of the block's sign-off. We ran them once on r20's GDS
through the sign-off command's DRC check with ``density = true`` in a scratch copy of the
configuration, and they fail as expected for an unfilled block:

.. list-table:: Global densities of r20's GDS, no fill
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Density
     - Minimum
     - Maximum
   * - Activ
     - 29.03%
     - 35%
     - 55%
   * - GatPoly
     - 16.50%
     - 15%
     - none
   * - Metal1
     - 25.85%
     - 35%
     - 60%
   * - Metal2
     - 14.37%
     - 35%
     - 60%
   * - Metal3
     - 17.62%
     - 35%
     - 60%
   * - Metal4
     - 16.71%
     - 35%
     - 60%
   * - Metal5
     - 8.13%
     - 35%
     - 60%
   * - TopMetal1
     - 13.35%
     - 25%
     - 70%
   * - TopMetal2
     - 0%
     - 25%
     - 70%

The 800 um windows also fall short of 25% coverage: 4 on Activ, 5 on Metal1 and 24 each on
Metal2 to Metal5. Every global density is under its maximum, and the slotting rules found
nothing. TopMetal2 belongs to the chip, so its density can only be met there.

Building the views
==================

``make views`` writes the hand-off views into ``build/views/``, each kind of view in an
OpenROAD session of its own (``flow/views.tcl``). It reads the ECO's routed database
(``build/flow/results/ihp-sg13g2/alness_trk/eco/6_final.odb`` and its GDS) but does not build
it, so ``make eco`` comes first. ``make eco`` takes the flow's routed layout from ``make
final``, repairs it and routes it again, and that layout is the one signed off and handed
over. ``make signoff`` runs ``eco``, the sign-off command, the project's checks and then
``views`` in that order. None of the views is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 17 28 55

   * - Target
     - Files
     - Contents
   * - ``views-gds``
     - ``alness_trk.gds``
     - the ECO's GDS, copied
   * - ``views-lef``
     - ``alness_trk.lef``
     - the abstract: signal pins, the TopMetal1 supply straps as VDD and VSS pins, and an
       obstruction over the whole outline on Metal1 to TopMetal1
   * - ``views-netlist``
     - ``alness_trk.v``
     - the final Verilog netlist with scan chains, without fill and other cells that have no
       signal pin
   * - ``views-spef``
     - ``alness_trk_typ.spef``, ``_slow.spef``, ``_fast.spef``
     - parasitics extracted with the kit's rules, and the same scaled to 1.12 and 0.88 for the
       slow and fast corners, because the kit's extraction rules are nominal only
   * - ``views-liberty``
     - ``alness_trk_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing at the ports for all three clocks, one corner a session, from the SPEF views
       (so it needs ``views-spef``)
   * - ``views-sdc``
     - ``alness_trk_func.sdc``, ``alness_trk_shift.sdc``
     - the constraints of both modes as the timer resolves them on the layout, with each
       port budget referred to the clock pin of a register at the mean arrival
       (``-reference_pin``), each file headed with the source that gives the reasons for
       its exceptions

``VIEWS_DB`` and ``VIEWS_GDS`` point the targets at another database, and ``VIEWS_PLACED=1``
writes LEF, Liberty and SDC of a placed database on wires estimated from placement. The
per-region clock report and the idle power ratio come from ``make clock-report-final`` and
``make idle-power``, both on the ECO's database.

The views of r20 were built from its ECO database by its ``make signoff`` run, and the
figures above come from them. ``make views-check`` passed on them (10 of 10 steps: Liberty per
mode and corner, corners per mode, SDC per mode). The region report's idle power ratio on
r20's ECO netlist is 10.97% (7.62 of 69.46 mW of standard-cell power at the typical corner),
with the workload's 36 channels at full load.
