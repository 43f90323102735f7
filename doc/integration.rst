Combiner integration notes
==========================

The combiner is delivered as one hardened block, ``combiner``, in two outlines from one netlist.
Revision A fits the current floorplan of the anchor chip. Revision B is for the next stepping, where the
north neighbour has grown: its north edge is 4% of the die height lower, and every signal pin keeps its
coordinates and order. The chip uses one of the two, and both have the same ports, timing arcs and
function. The ports, packet formats, registers and reset behaviour are specified in ``interface.rst``.

Outline and pins
----------------

==========================  ======================  ======================
Figure                      Revision A              Revision B
==========================  ======================  ======================
Die (um)                    3,951.86 x 1,262.08     3,951.86 x 1,211.60
Die area (mm2)              4.988                   4.788
West and east pins (y, um)  489.94 to 721.14        same
South pins (x, um)          719.67 to 3,435.51      same
North pins                  none                    none
==========================  ======================  ======================

Coordinates are pin centres from the die's lower left corner. ``make check-pins`` compares the pins of
the two revisions (106 signal pins alike).

=======  ======  ===============================================================================
Edge     Layer   Pins, in order
=======  ======  ===============================================================================
West     met3    ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tdata[31]`` down
                 to ``s_axis_tdata[0]``, from the top at 6.80 um pitch
East     met3    ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tdata[31]`` down
                 to ``m_axis_tdata[0]``, at the heights of their west partners
South    met2    ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` between x = 1,971.33 and
                 1,980.53 um, in the mouth of the south channel beside the staging buffer
South    met2    the 32 scan pins, shared over the mouths of the south row's channels by width
=======  ======  ===============================================================================

The abstract (``combiner.lef``) blocks every layer up to met5 over the whole block. The parent routes no
wire over it and joins its power only at the feed pins.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAMs' ``vccd1`` and ``vssd1``.
Its grid ends in met5 straps 1.6 um wide that run from the west edge to the east edge. The straps of each
net repeat at 27.2 um, the lowest ``VSS`` strap centred at y = 46.24 um and the lowest ``VDD`` strap at
y = 59.84 um, and each strap has a 1.6 x 1.6 um pin at both ends. The parent must connect every strap at
both edges, since the block's drop was computed with those pins as the only sources.

=============================  ==============  ==============
Figure                         Revision A      Revision B
=============================  ==============  ==============
Static drop, worse rail        1.23%           1.28%
Power, workload, typical       259.0 mW        256.8 mW
=============================  ==============  ==============

Both figures are at the typical corner with the activity of the bench's workload run, and the drop takes
6 mW for each 512x32 SRAM and 3 mW for each 256x32 SRAM. The drop is the block's own share. The chip
grid's drop up to the feed pins adds to it, and the sum must stay within the 3% per rail of the
specification.

Clock and timing
----------------

``clk`` is the only clock: 9.09 ns (110 MHz) in functional mode and 40 ns in scan shift. The port budgets
count from the mean clock arrival at the block's registers, which the sign-off runs measured as follows.

=============================  ==============  ==============
Mean clock arrival (ns)        Revision A      Revision B
=============================  ==============  ==============
ss_100C_1v60                   3.012           2.886
tt_025C_1v80                   1.676           1.606
ff_n40C_1v95                   1.118           1.074
=============================  ==============  ==============

The registers' arrivals spread over 0.211 ns in revision A and 0.216 ns in revision B at the slow corner, by
sign-off's reading.

=====================================  =================  ==================  ==================
Ports                                  Mode               Input delay (ns)    Output delay (ns)
=====================================  =================  ==================  ==================
``s_axis_tdata``, ``tvalid``,          both               4.1 max, 0.0 min    -
``tlast``, ``m_axis_tready``
``s_axis_tready``, ``m_axis_tdata``,   both               -                   3.6 max, 0.0 min
``tvalid``, ``tlast``
``scan_in``, ``scan_out``              func               4.1 max, 0.0 min    3.6 max, 0.0 min
``scan_in``, ``scan_out``              shift              10.0 max, 0.0 min   10.0 max, 0.0 min
=====================================  =================  ==================  ==================

All delays are from the mean clock arrival above. The block was closed with a ``sky130_fd_sc_hd__buf_4``
driving each input, 10 fF on each output, a clock uncertainty of 0.27 ns for setup and 0.05 ns for hold,
and a 5% derate (10% on the SRAMs). Every output comes from a flop, and every input except
``m_axis_tready`` is registered at the port. ``m_axis_tready`` enables the output register in the same
cycle, through a few gates.

``rst_n`` asserts asynchronously and is released inside the block through two-stage synchronizers. It
must stay low for at least 4 clock edges. It has no input delay and no hold relation to ``clk``, and its
path to every reset pin is held to one period. ``scan_en`` and ``test_mode`` are static in each mode and
have no budget.

Test
----

The block has full scan with 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each of 828 or 829 flops.
Shift with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` bypasses the reset synchronizers, so that
``rst_n`` controls every register directly, and the clock gates pass the clock while ``scan_en`` is 1. In
functional mode both must be held at 0.

Views
-----

``make views`` builds the hand-off views of one revision into ``build/views/reva/`` or
``build/views/revb/`` (``README.md``, section Hand-off views).

==================================  =================================================================
File                                Contents
==================================  =================================================================
``combiner.gds``                    layout
``combiner.lef``                    abstract
``combiner.v``, ``combiner_pg.v``   layout netlist, without and with supply connections and physical
                                    cells
``combiner_slow.lib``               timing model at ss_100C_1v60
``combiner_typ.lib``                timing model at tt_025C_1v80
``combiner_fast.lib``               timing model at ff_n40C_1v95
``combiner_*.spef``                 parasitics of each corner, extracted with the kit's maximum,
                                    nominal and minimum rules
``combiner_func.sdc``,              the block's constraints in both modes
``combiner_shift.sdc``
==================================  =================================================================

Points that matter to the parent:

* Each timing model is written with only its own corner loaded. Use the fast model for hold at the fast
  corner.
* The models cover functional mode (``scan_en`` and ``test_mode`` free, with their arcs). Scan shift is
  timed with ``combiner_shift.sdc`` on the netlist and SPEF.
* ``rst_n`` appears as a setup arc against ``clk`` (5.5 to 6.2 ns in revision A and 5.1 to 5.7 ns in
  revision B at the slow corner), which comes from its one-period bound.
* The SRAM macros have typical Liberty only. The slow and fast models' arcs through the SRAMs carry the
  typical delays with a 10% derate, so they are estimates.
* The 5% derate (10% on the SRAMs) is in the models' setup, hold, pulse-width and period tables, but not
  in their clock-to-output delays or clock tree paths. A parent that derates the block's arcs again
  counts the derate twice on those tables. The clock uncertainty is in the minimum period alone
  (``runs/views.rst``).
* The constraint copies set the port delays from the mean clock arrival with the sign-off command's
  ``at_mean_arrival`` procedure. A parent without that command gives the delays from the mean arrivals
  in the table above instead.
