slew-gap: slew on long nets after routing, flow against sign-off
=================================================================

signoff-full2 failed slew at ss on seven loads of one 2.0 mm net (1.736 ns
against 1.5), where the flow had read about 0.82 ns, and 408630d answered
with a wire-length limit of 800 um in repair. The gap comes from case
analysis, not from the extraction, and the flow can read slew as sign-off
does.

Two layouts were compared at ss. The layout of signoff-full2 (commit
cd8dbfb) was still in the default build folder, with the same wire length
(6,435,372 um) and the same nets. The layout of signoff-full4 is that of
build v2. On each, the router's extraction, run as the ECO stage runs it (ss
and ff loaded, the kit's maximum rules), was set against sign-off's SPEF,
each read into the router's timer and into sign-off's own timer (OpenSTA,
one corner per session, the committed constraints). Sign-off's figures for
the old layout came from ``signoff run signoff/ror_top.toml --only
parasitics,electrical -j 2 -D layout=ror_top`` with an ``--out`` of its own,
which gave the same seven pins as signoff-full2::

   fail slew/func/ss_100C_1v60: 7 pins over; worst rebuffer199/A 1.736 ns (at most 1.5), rebuffer257/A 1.732 ns (at most 1.5)

Nets compared
-------------

Slews are the worst over rise and fall, in ns, at ss. The flow's figures
are the router's timer on its own extraction, in func and in capture, and
sign-off's are its own timer on its own SPEF in func (sign-off reads the same
slews in every mode). R is the resistance from the driver to the farthest
load. The wire delay is read in capture, the only mode in which these nets
switch; for net196 the sign-off column is the router's timer on sign-off's
SPEF.

==============  ===================  ======  ===============  ===============  =============  ======================  ======================  =============
Layout          Net                  Length  Driver, loads    R (ohm)          C (pF)         Driver slew             Load slew               Wire delay
                                     (um)                     flow / sign-off  flow /         flow func / flow        flow func / flow        flow /
                                                                               sign-off       capture / sign-off      capture / sign-off      sign-off
==============  ===================  ======  ===============  ===============  =============  ======================  ======================  =============
signoff-full2   net196 (scan_en)     2036    inv_8, 7         1869 / 2059      0.507 / 0.505  0.00 / 1.27 / 1.25      0.83 / 1.67 / 1.74      0.592 / 0.662
v2              net599 (scan_en)     2121    inv_12, 19       814 / 924        0.506 / 0.515  0.00 / 0.95 / 0.97      0.23 / 0.99 / 1.02      0.163 / 0.187
v2              net12560 (scan_en)   627     buf_2, 1         820 / 869        0.154 / 0.149  0.00 / 1.20 / 1.16      0.10 / 1.20 / 1.16      0.073 / 0.076
v2              net14153             1747    inv_12, 1        493 / 536        0.282 / 0.310  0.51 / 0.51 / 0.55      0.53 / 0.53 / 0.58      0.083 / 0.100
v2              net129 (scan_en)     1438    clkbuf_16, 31    507 / 592        0.319 / 0.316  0.00 / 0.91 / 0.91      0.10 / 0.92 / 0.92      0.074 / 0.083
v2              core_trunk_root_net  2714    clkinv_16, 1     670 / 701        0.368 / 0.436  0.45 / 0.45 / 0.51      0.52 / 0.52 / 0.64      0.147 / 0.208
==============  ===================  ======  ===============  ===============  =============  ======================  ======================  =============

net12560 is the net behind a repeater that the length limit put at the far
end of net599 (max_length12559, a buf_2). On the old layout net196 runs from
rebuffer196 to rebuffer199, rebuffer257 and the other loads that sign-off
named.

Cause
-----

The gap is not in the extraction. Both sides use the kit's maximum rules
file, and on the long nets the router's extraction gives 4 to 14% less
resistance (sign-off adds the kit's resistance per cut, 9.3 ohm on mcon down
to 0.38 ohm on via4, which the technology LEF leaves at 0) and capacitance
within 10% either way, except on the clock trunks with their wide-spaced
rule, where sign-off reads up to 19% more. Over the whole design the
router's extraction gives more capacitance (1,415 pF against 1,329 pF). Nor
is it the timer: on a net that switches, the router's timer on sign-off's
SPEF gave 1.735 ns at rebuffer199/A and sign-off's 1.736 ns, and the two
timers agree within 0.2% on every net in the table. Corner, derates and
wire RC settings play no part either: both sides time ss with the same
Liberty, derates scale delay and not slew, and the values of setRC.tcl serve
only the estimates before routing.

The gap comes from case analysis. net196 belongs to the scan_en tree, which
the func and shift constraints hold constant. The router's timer gives a net
that case analysis holds constant no driver slew, so its loads show the
wire's own degradation alone, 0.83 ns on 2 mm. Sign-off's timer computes
slew on every arc, constant or not, so it reports the same 1.736 ns in func,
shift and capture. The ECO stage repaired slew and load in the func pass
alone, where the scan_en tree is constant, and finish.tcl reported limits
with the func constraints, so neither saw the net. The capture pass, where
scan_en switches, read 1.67 ns at rebuffer199/A and warned of five pins over
the limit, but it was run without slew repair.

==============================  ===========  ===========
net196, load slew (ns)          func         capture
==============================  ===========  ===========
router, own extraction          0.826        1.667
router, sign-off SPEF           0.915        1.735
sign-off timer, flow SPEF       1.669        not run
sign-off timer, own SPEF        1.736        1.736
==============================  ===========  ===========

On v2, 1,498 nets have no driver slew in the flow's func view and a real one
at sign-off (up to 1.30 ns, net12557); all but five switch in capture. The
five constant in every mode are the test_mode repeaters (net12448 to
net12452, at most 0.37 ns at sign-off). Over all nets that sign-off puts
over 0.8 ns, the flow's reading in the worse of func and capture lies within
a factor of 0.98 median and 1.21 at most of sign-off's (1.11 at most where
the flow reads over 1 ns), the rest of the gap being coupling capacitance
that sign-off's extraction finds on crowded nets.

The length limit hid the problem without removing it. On v2, 18 of the 246
nets behind its repeaters are in the scan_en tree, and the repeaters are
mostly buf_2 and clkbuf_4 (149 of 246). net12560 carries 1.16 ns at sign-off
where the flow's func view reads 0.10 ns. The router also warned in repair,
routing and the ECO pass that a limit under 2.0 to 2.1 mm lengthens wire
delay.

Fix
---

After routing the flow should repair slew and load in every two-corner ECO
pass, and read its limits with case analysis lifted (``unset_case_analysis
[all_inputs]`` before ``report_check_types``), since slew does not depend on
the mode. Repair there aims 10% under the constraints' 1.5 ns, since the
router's extraction reads up to 11% less than sign-off's on nets over 1 ns.
The read_design step sets the kit's resistance per cut, as sign-off does
(2 to 11% more resistance on the long nets, about 1% of slew). The fast-corner
passes, which see no slow-corner limit, may not size cells down, and a last
two-corner pass in func repairs slew, load and setup after them, without
hold.

The changes were run on copies of the scripts, outside the repository, and
each trial layout was judged by ``signoff run signoff/ror_top.toml --only
parasitics,electrical,slack -j 2`` (parasitics and electrical alone on the old layout), with
``-D layout`` naming its build folder and an ``--out`` of its own:

=========================  ======  ==========================================  ============================  =========  =========
Run                        Limit   ECO                                         Sign-off slew and load        Setup WNS  Hold WNS
                           (um)                                                                              (ns)       (ns)
=========================  ======  ==========================================  ============================  =========  =========
signoff-full4 (v2)         800     as built                                    pass, worst 1.268 ns          +0.918     +0.042
signoff-full2 layout       800     as built                                    7 pins over, 1.736 ns         not run    not run
same, ECO passes again     800     limits in every pass, fast pass in shift    2 pins over, 1.637 ns;        not run    not run
                                   as before                                   1 load over, 217 fF
v2 from the clock tree     none    as above, fast pass in every mode with no   2 pins over, 1.531 ns;        +0.067     +0.074
                                   sizing down                                 1 load over, 83.3 fF
same, last limits pass     none    as above, with the last pass                pass, worst 1.122 ns          +0.067     +0.075
v2 from the clock tree     800     the same scripts                            pass, worst 1.131 ns          +0.633     +0.043
=========================  ======  ==========================================  ============================  =========  =========

In the second run the capture pass removed net196's misses. The two pins left
came from the fast shift pass, which had sized load_slew12482 (a 1.1 mm
scan input net) from buf_6 to buf_2 for hold. In the third, a hold buffer of
that pass (clkbuf_1 on 500 um to an SCD pin) read 1.455 ns in the flow and
1.531 ns at sign-off, under the limit in the flow, which the 10% margin of
the last pass covers. With that pass (22 pins repaired against 1.35 ns) the
layouts with and without the length limit passed slew, capacitance and
fanout in every mode and corner, and all 72 slack items. The run with the
limit kept the port_buffers miss at axi_wready of signoff-full4, whose
netlist it shares.

Wire-length limit
-----------------

Without the limit the layout had 37 nets over 1.5 mm (v2: 9) and 7 over
2 mm, the longest a data net of 2.77 mm (net599, inv_12, 19 loads). At
sign-off the worst load slew among those 37 nets was 1.279 ns (net599), and
the worst pin in the design 1.122 ns (an SRAM address pin). Slew therefore no
longer needs the limit. Slew alone would justify no bound below about
2.3 mm, the length at which the wire's own degradation on net196 (0.915 ns at
2036 um on sign-off's SPEF, growing with the square of the length) reaches
1.2 ns.

Setup does need it. With the same scripts, sign-off's worst setup slack was
+0.633 ns with the limit and +0.067 ns without, both on rec_ready into
u_recorder.queue in capture at ss, and the routing stage read +0.80 ns
against +0.23 ns. The limit should stay at 800 um, with setup as its reason.
No other length was run; the router's own estimate of the length beyond which
repeaters shorten the delay is 2.0 to 2.1 mm. The fast passes in capture and
func cost setup too: with the limit, the worst path went from +1.033 ns
(signoff-full4) to +0.633 ns, and the last pass, which repairs to zero setup
margin, left it there.

Hold at the fast corner
-----------------------

The eco.tcl comment blames the hold gap on clocks that take part of the slow
corner's latency when both corners are loaded. No such mixing was found. With
sign-off's SPEF per corner, a session with ss and ff loaded gave the same ff
hold slack as a session with ff alone, to 0.1 ps, in all three modes on v2
and in shift on the old layout, and both lie within 1 ps of sign-off's. The
gap comes from the wires. The router extracts one rules model per session,
so the two-corner passes time ff on the maximum wires, and the fast pass's
minimum-rule extraction still differs from sign-off's on the clock trunks
(core_trunk_west adds 0.276 ns in the flow and 0.352 ns at sign-off on the
capture clock of v2's shift path below). This applies
to every mode, so the fast pass is needed in every mode (as tools/route.mk
now runs it), with a hold margin that covers the trunk difference. With a
margin of 0.05 ns the fast shift pass read +0.051 ns, and sign-off +0.043 ns
with the limit and +0.075 ns without.

=====================  ==========  ===========  ============  ============  ============
Worst ff hold (ns)     sign-off    ss and ff,   ff alone,     ss and ff,    ff alone,
                                   max wires    min wires     sign-off      sign-off
                                   (ECO pass)   (fast pass)   SPEF          SPEF
=====================  ==========  ===========  ============  ============  ============
v2 func, capture       +0.0870     +0.1100      +0.0900       +0.0871       +0.0871
v2 shift               +0.0424     +0.1046      +0.0892       +0.0414       +0.0414
signoff-full2 shift    -0.0035     +0.1566      -0.1033       -0.0036       -0.0036
=====================  ==========  ===========  ============  ============  ============

func and capture end at u_axi_regs.axi_arready (removal), v2 shift at
g_chan[0] u_dump.overflows[2], the old shift at g_chan[6]
u_dump.handover_phase[29], each sign-off's worst endpoint.

Not checked
-----------

The changes were run on copies of the scripts on v2's clock-tree database
and on the old routed database, not through make, and not with the repair
and placement scripts of bd40c01 (designed scan_en tree, output port
buffers, scan output repeaters). The run without the limit had the 1.35 ns
aim in its last pass only. The test_mode repeaters stay constant in
every mode, so no ECO pass repairs them; they are only reported. The
resistance per cut was not separated from the other changes at sign-off. The
cause of the extraction gap on the wide-spaced clock trunks was not found.
Typical corner, DRC, LVS, antennas and the other sign-off checks were not
run on the trial layouts.

Applied
-------

The fix above is now the flow: every two-corner ECO pass repairs slew and
load 10% under the limits, each pass and finish.tcl report the limits with
case analysis lifted, the fast passes size no cell down and repair hold to
0.05 ns, and a last two-corner pass in func repairs slew, load and setup
without hold. The 800 um limit stays, with setup as its reason.

One statement above was wrong. The flow did not leave the resistance per cut
at 0: the platform's setRC.tcl sets its own values, 9.249, 4.5, 3.369, 0.377
and 0.0058 ohm on mcon, via, via2, via3 and via4, against the kit's 9.30,
4.50, 3.41, 3.41 and 0.38 in its nominal technology LEF
(sky130_fd_sc_hd__nom.tlef). read_design.tcl and the clock report now set
the kit's values after setRC.tcl, and the stages that sourced setRC.tcl again
afterwards no longer do. On one layout this raised the total extracted
resistance by 1.3% (core_trunk_root_net 660 to 702 ohm, sign-off 701).

The change was first run on the layout of 3a5119d (the release's scripts and
RTL): its ECO and finish stages again from the same routed database, then
``signoff run signoff/ror_top.toml --only parasitics,electrical,slack -j 4``
on both layouts, each with an ``--out`` of its own.

==========================  ====================  ====================
3a5119d layout              ECO as released       ECO changed
==========================  ====================  ====================
Setup func / capture, ss    +0.660 / +0.388 ns    +0.662 / +0.388 ns
Hold shift, ff              +0.058 ns             +0.066 ns
Hold capture, ff            +0.071 ns             +0.072 ns
Slew, load, fanout misses   none                  none
Worst slew, ss              1.225 ns              1.185 ns
Cells added after routing   701                   938
ECO stage                   149 s                 289 s (machine shared)
==========================  ====================  ====================

The extra cells are hold buffers of the shift pass, which found 691 hold
misses against 567 once the cut resistance changed the extraction, and about
90 crosstalk buffers that the func pass had undone before and the shift pass
keeps. No fast pass had a cell to size down, so that guard was not exercised.
