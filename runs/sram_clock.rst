SRAM clock pins
===============

Sign-off holds the registers' clock pins to 150 ps of slew at the typical corner, but not the SRAMs'.
Our own reading of the signed-off layouts (runs ``reva-v11`` and ``revb-v11``) found four SRAM clock pins at
or over that figure. The clock check (``make check-clock``) now reads every SRAM clock pin at tt with the
kit's nominal extraction rules and fails over 0.150 ns, and records the slow corner's figures. The SRAM
Liberty measures slew from 10% to 90%, the cells' from 20% to 80%, and the check takes the SRAM's own
figure, which is a third larger.

Cause
-----

Each SRAM clock pin had a leaf buffer of its own, placed where the tree builder's cluster lay, up to
160 um from the pin. The clock pins ``clk0`` of lanes 0 and 5 face the die margin, which has no rows, so
their wire runs about 380 um along the margin from the macro's corner. On revision B's lane 0 that wire
carried 0.098 pF, of which 0.074 pF was coupling to the port 0 wires of the same macro that share the
margin (43 nets run upright there). The strongest buffer, ``buf_16``, gives 0.12 ns (20 to 80%) into
0.1 pF at tt, which is 0.16 ns in the SRAM's terms, so the load itself sets the slew.

Fix
---

``flow/sram_clock.tcl`` runs after the tree is built, ahead of timing repair. It moves each SRAM clock
pin's leaf buffer, with the tree's dummy loads on its net, beside the pin, or to the macro corner on the
band's side where the pin faces the margin, makes it ``buf_16``, and gives the net three times the
spacing (``sram_clock`` rule). A leaf that also clocks registers would keep its place and the pin would
get a buffer of its own; no leaf in either revision did.

The runs also turned up two faults that the new layouts exposed, and the fixes went into the same flow:

* One scan input reached its first flop with no buffer between, which sign-off's port check fails
  (``port_buffers: scan_in[10]``). The other scan ports had had buffers only because hold repair
  happened to add them. Each scan port now gets its own ``buf_2`` beside the pin at stitching. Placed at
  the chain's end instead, ``scan_out_buffer_15`` drove the whole wire to the pin and missed the 1.0 ns
  slew limit (1.079 ns), so the buffers stand beside the pins and repair buffers the wire to the chain.
* The ECO kept a round with two slew misses (``antbuf15262/A`` 1.205 ns) over a later clean round of
  equal slack. A round with broken slew or capacitance limits now loses to one without.
* The ECO read revision B's worst path 37 ps better than sign-off (+0.019 against -0.018 ns), so its
  setup margin went from 0.02 to 0.06 ns.

Runs
----

All at 8 threads, both revisions from the same commit's flow each time. Slew is the worst SRAM clock pin at
tt in ns, skew the register spread at ss by our clock check, and slack sign-off's (``--only
slack,electrical``).

=====================================================  ===============  ===============  ============================================  ================================
Run                                                    SRAM slew A / B  Skew, ss, A / B  Sign-off A, setup / hold                      Sign-off B, setup / hold
=====================================================  ===============  ===============  ============================================  ================================
v11, signed off                                        0.147 / 0.177    0.221 / 0.226    +0.333 / +0.119                               +0.067 / +0.089
s9, leaf beside the pin, ``buf_16``                    0.157 / 0.164    0.226 / 0.232    not run                                       not run
s9b, and three times the spacing                       0.146 / 0.138    0.224 / 0.265    +0.299 / +0.044, fails ``scan_in[10]``        +0.123 / +0.106, fails two slews
s9c, scan buffers at the chain ends, ECO round choice  0.139 / 0.161    0.228 / 0.243    +0.250 / +0.120, fails ``scan_out[15]`` slew  -0.018 / +0.117
s9d, scan buffers beside the pins, ECO margin 0.06 ns  0.139 / 0.135    0.254 / 0.248    +0.209 / +0.107, passes                       +0.313 / +0.107, passes
=====================================================  ===============  ===============  ============================================  ================================

The clean ``make signoff`` run of commit a8dd135 rebuilt the layouts of s9d byte for byte (runs ``reva-v12``
and ``revb-v12``, ``signoff.rst``).

Lines from the clock check of run s9c, revision B, and of s9d::

  FAIL clock: SRAM clock pin u_lane[0].u_lane.u_bank.u_macro/clk0 has 0.161 ns of slew, over 0.150 ns
  clock_skew_ns 0.189 insertion_ns 2.142 sram_clock_slew_ns 0.161

  clock_skew_ns 0.172 insertion_ns 1.956 sram_clock_slew_ns 0.135

Release 1.3: clk0 off the margin
--------------------------------

The first layout of release 1.3, laid out again from its RTL with the flow above, failed the clock check
on both revisions: lane 5's ``clk0`` read 0.156 ns in revision A and lane 0's 0.174 ns in revision B.
Lane 0's net in revision B carried 0.103 pF, 0.063 pF of it coupling to the port 0 wires, tie nets and
port buffers beside it in the margin. The net was already on met4 for its whole 380 um run, so its
resistance was small and the load set the slew.

We first widened the spacing of the ``sram_clock`` rule. Each run below is both revisions' base layout
from the same placement, read by ``make check-clock`` at tt:

=================================================  ================  ================
Run                                                A, lane 0 / 5     B, lane 0 / 5
=================================================  ================  ================
three times the spacing (the flow above)           0.139 / 0.156     0.174 / 0.127
five times                                         0.151 / 0.151     0.142 / 0.119
six times                                          0.153 / 0.170     0.151 / 0.106
eight times                                        0.151 / 0.128     0.122 / 0.119
eight times on met4, three on the others           0.127 / 0.153     0.126 / 0.123
lanes 0 and 5 mirrored east to west                0.042 / 0.042     0.043 / 0.043
=================================================  ================  ================

Wider spacing lowered the coupling where the router kept the run straight, but it moved the router
elsewhere. With eight times the spacing, revision A's lane 0 net left the macro's edge to run at
x = 13.6 um, overshot the pin by 35 um and came back, 510 um against 428. Some pin read over 0.150 ns in
every run, so the spacing stays at three times.

The lasting fix takes the pin off the margin. The west macro of each row is mirrored east to west
(``flow/macros.tcl``: R180 in the north row, MY in the south), so its ``clk0`` faces the 40 um channel
beside it, and ``flow/sram_clock.tcl`` places the driver beside the pin there. Port 1 still faces the
band. The port 0 pins of lanes 0 and 5 now face the same channel as those of lanes 1 and 6, which carried
no router marker. Every SRAM clock pin then reads 0.040 to 0.075 ns at tt in both revisions, and the
register skew at ss is 0.228 ns in A and 0.238 ns in B. ``make check-floorplan`` now holds R180 and MY
for the west macros and MX and R0 for the others.
