The slot: plan, layouts, sign-off and flat timing
=================================================

The slot (``sldc_slot`` with the base revision, ``sldc_slot_eco`` with the
145 MHz revision) places the hardened encoder from its hand-off views among
the neighbours' boundary registers (doc/floorplan.rst, The slot). This record
keeps the layouts that led to the plan, the sign-off of both slots and the
flat timing of both levels. The encoder's views are those of release 1.6,
the same bytes but for the LEF (doc/integration.rst, Change notice, release
1.7). Layouts ran with THREADS=4 to 6 and take under a minute each, since the
slot's own logic is 656 cells after synthesis.

Layouts tried
-------------

Each change was judged on the layout's own reports: the tree stage's balance
report, the global route's overflow, and the routed layout's balance, router
markers and antenna check.

==  ===========================================  ==========================================================  =================================
#   layout                                       what it showed                                              next
==  ===========================================  ==========================================================  =================================
a   ring of 60 um; tree built for the slot's     ``clk_buf`` registers at 3.97 ns against a target of        list the gated nets to the tree
    registers only (``-clk_nets``)               1.24 ns: the nets behind the slot's clock gates (144         builder
                                                 registers each) had no tree, and repair chained them
b   gated nets listed                            mean on target (+0.07 ns), but free and gated branches      take the encoder's clock pins off
                                                 0.46 ns apart (-0.38 to +0.13 ns)                           while the tree is built whole
c   encoder's pins off the port nets during      tree stage: ``clk_core`` -0.03 ns slow; routed and          correct the balance after routing
    the tree, balance stages at the root         extracted: -0.32 to -0.18 ns slow, 0.2 ns off the estimate
                                                 on placed wires; 20 antenna violations on ``pt_in_*``
                                                 port wires in one placement
d   balance corrected on extracted wires, tree   ``clk_core`` -0.09 to -0.04 ns slow, +0.02 to +0.07 ns      view fault of the abstract
    skew bound 50 ps, antenna rounds after       fast; one router marker at ``pt_out_data[1]``, a notch
    routing                                      against the abstract's obstruction (review case 41)
e   abstract cleared off the pins                route clean; first global route left 743 tracks over        ring of 120 um west and east
                                                 capacity on 589 gcell edges at the pass-through pin
                                                 columns
f   ring of 120 um west and east                 global route with no overflow; sign-off's DRC: 3 M2.b and   encoder on the slot's tracks,
                                                 2 M3.b notches at edge pins, wires of the slot along the    blockages open at pins only
                                                 encoder's edge inside its outline (review case 40)
g   encoder at (120.0, 60.06), blockages with    22 of sign-off's layout, timing, logic and deck checks      a second balance round
    pin openings                                 pass in both slots; ``sldc_slot_eco``'s output slice
                                                 150.4 ps early in flat timing at slow (just over)
h   two balance rounds (release layout)          flat skew within -126 to +44 ps; every check below          release
==  ===========================================  ==========================================================  =================================

The balance reports of the release layouts (``route/reports/3_balance.rpt``),
offsets from the target on extracted wires, by the model's view of the
encoder:

=============  ========  ==================  ==================
slot           clock     slow                fast
=============  ========  ==================  ==================
base           clk_core  -0.068 to +0.025    +0.037 to +0.071
base           clk_buf   +0.005 to +0.076    -0.051 to -0.003
145 MHz        clk_core  -0.002 to +0.054    +0.030 to +0.051
145 MHz        clk_buf   -0.019 to +0.048    -0.082 to -0.026
=============  ========  ==================  ==================

Sign-off
--------

Both slots were signed off on the release layouts with the encoder's own
whole runs of release 1.7 named as their ``report`` (``make signoff-run``
and ``make signoff-eco-run``, SIGNOFF PASS with 31 checks each). The first
full runs of both slots passed every check but ``mutants``, whose keep list
named the encoder's units, which have no instance at the slot (fixed by
keeping ``sldc_enc`` alone); the runs after it passed all 30 checks
(``SIGNOFF PASS sldc_slot: 30 passed; not applicable: frozen, rebuilt,
faults, record``, the same for ``sldc_slot_eco``). A ``--record`` run on the
release layouts then failed ``gatesim`` alone, on a test of the bench that
opened the clock gates by ``scan_en``, which in the netlist selects the scan
multiplexers; that test was taken out (doc/verification.rst, The slot's
bench), and the ``--record`` runs of both slots on the release layouts gave
``SIGNOFF PASS sldc_slot: 30 passed; not applicable: frozen, rebuilt,
faults, record`` and ``SIGNOFF PASS sldc_slot_eco: 30 passed`` with the
same.

=========================  ======================  ======================
figure                     ``sldc_slot``           ``sldc_slot_eco``
=========================  ======================  ======================
setup (slow), hold (fast)  +0.657 / +0.051 ns      +0.669 / +0.065 ns
power                      69.53 mW, with the      71.70 mW, with the
                           encoder's 65.39         encoder's 67.53
static drop, VDD / VSS     0.383% / 0.201%         0.441% / 0.200%
placed cells, synthesis    1,493, 656              1,742, 656
levels                     PASS                    PASS
mutants                    28 of 30, 19 of 20      28 of 30, 19 of 20
=========================  ======================  ======================

Sign-off models the encoder at the slot by its own run: ``note: each sldc_enc
counts with the 65.39 mW of its own run`` (67.53 mW in the 145 MHz slot), and
the static drop is found with that current drawn at the encoder's TopMetal1
pins and the supply fed at the 44 and 46 points of ``power.sources``. The
decks treat the encoder as a black box: ``note: black boxes, not checked
inside: sldc_enc (passed in build/signoff/sldc_enc/report.json)``; the slot
has 1,494 cells, so the kit's extra rules ran in its DRC.

Flat timing
-----------

``make flat-timing`` (``SLOT_NAME=sldc_slot_eco`` for the other) times both
routed netlists and both SPEF in OpenSTA, one session a mode and corner, and
the parent with the encoder's model in the functional mode. Both passed with
no miss and no difference over 50 ps on a boundary group
(``flat timing sldc_slot: PASS, 0 misses, 0 flags``, the same for
``sldc_slot_eco``). Worst boundary slack in ns, setup at the slow corner and
hold at the fast one:

================  ==================  ==================  ==================  ==================
group             base, model / flat  base, hold          145 MHz, model /    145 MHz, hold
                                                          flat
================  ==================  ==================  ==================  ==================
input stream      +4.106 / +4.106     +0.319 / +0.320     +3.800 / +3.800     +0.308 / +0.308
s_axis_tready     +4.466 / +4.467     +0.310 / +0.310     +4.045 / +4.044     +0.331 / +0.331
output stream     +4.718 / +4.718     +0.219 / +0.220     +4.616 / +4.616     +0.228 / +0.229
m_axis_tready     +3.934 / +3.937     +0.358 / +0.361     +3.625 / +3.627     +0.343 / +0.346
pass-through in   +3.111 / +3.123     +0.188 / +0.182     +3.331 / +3.340     +0.182 / +0.177
pass-through out  +4.133 / +4.136     +0.223 / +0.220     +4.170 / +4.174     +0.231 / +0.228
================  ==================  ==================  ==================  ==================

Skew of each slice's registers against the flat arrival at the encoder's
reference register, in ps, the limit 150 either way:

==================  ===============  ===============  ===============  ===============
slice               base, slow       base, fast       145 MHz, slow    145 MHz, fast
==================  ===============  ===============  ===============  ===============
``u_input_slice``   -103 to -33      +10 to +44       -11 to +2        +16 to +33
``u_output_slice``  -126 to -83      +19 to +34       -55 to -25       +11 to +29
``u_launch``        -75 to -19       -42 to -19       -79 to -11       -67 to -36
``u_capture``       -40 to -3        -59 to -34       -66 to -12       -71 to -44
==================  ===============  ===============  ===============  ===============

Budget use of the slot's side at the slow corner, in ns, against the
encoder's budget of that side; hold at the fast corner met in every group:

================  ===============  ===============  ======
group             base             145 MHz          budget
================  ===============  ===============  ======
input stream      0.469 of 3.214   0.527 of 3.103   45%
s_axis_tready     1.410 of 3.214   1.567 of 3.103   45%
output stream     1.291 of 2.857   1.259 of 2.758   40%
m_axis_tready     0.347 of 2.857   0.418 of 2.758   40%
pass-through in   0.770 of 3.000   0.891 of 3.000   3.0 ns
pass-through out  0.843 of 3.000   0.828 of 3.000   3.0 ns
================  ===============  ===============  ======

All paths, worst setup and hold in ns; shift mode is judged flat alone:

=====  =======  ================  ================  ================
mode   corner   base, flat        145 MHz, flat     hold from scan_in
                                                    (base / 145)
=====  =======  ================  ================  ================
func   slow     +0.182 / +0.266   +0.388 / +0.224   +0.512 / +0.534
func   fast     +1.669 / +0.010   +1.680 / +0.039   +0.174 / +0.187
shift  slow     +11.975 / +0.266  +11.985 / +0.224  +0.512 / +0.534
shift  fast     +14.405 / +0.010  +14.400 / +0.039  +0.174 / +0.187
=====  =======  ================  ================  ================

Three differences between the views were traced. The reference register
arrives 69 ps (base) and 36 ps (145 MHz) later at the slow corner in flat
timing than the arrival at the encoder's clock pin plus the hand-off report's
latency, which is taken with an ideal edge at the pin, so the slot's
registers sit early in the flat table; the window holds it, and a report of
the latency with the pin driven as a top drives it is left open. Paths inside
the encoder come out 59 ps (base, ``u_framer.queue_read[2]`` to
``look[1][10]``, +0.182 ns) and 82 ps (145 MHz) below the encoder's own
sign-off: 51 ps of later launch and 38 ps of later capture from the slot's
drive of the clock pin, and 50 ps of longer data from the hand-off SPEF,
which is the flow's nominal extraction scaled by 1.12 where sign-off extracts
afresh. Port paths of the slot differ by up to 37 ps between the views,
because its port budgets count from the register nearest the mean arrival of
the session, which in the flat view is one of the encoder's. None of these is
on a boundary group, where model and flat agree within 12 ps.

``make flat-timing-bad`` fails on a block SPEF with one net renamed (the
session: parasitics do not match), on the other revision's SPEF (the
manifest check; the annotation alone cannot tell the two revisions apart,
whose nets have the same names) and on a reference pin that is not in the
netlist.

Not checked
-----------

The flat timing has no minimum pulse width or period check, and no bad case
for a boundary group without a path. The slot's scan-shift simulation runs
on the hand-off netlist of the encoder with no delays. The slot's ring is
not filled for density, which the decks do not check.

Release 1.8
-----------

The encoder of release 1.8 has 14,663 registers against 10,411, and a deeper
clock tree, so the slot was laid out anew on its new views. The first run of
``make flat-timing`` on it (release run of commit 162bf5f) failed on clock
skew against the reference register at the slow corner:

==============  ========  ============  ===========  ============
slice           clock     reference ns  skew low ps  skew high ps
==============  ========  ============  ===========  ============
u_input_slice   clk_core  2.611         -116         -76
u_output_slice  clk_core  2.611         -174         -117
u_launch        clk_buf   1.414         -159         -43
u_capture       clk_buf   1.414         -156         -15
==============  ========  ============  ===========  ============

Two causes were found:

- The balance took its target from the hand-off report's register nearest
  the mean arrival, chosen again in the model's session with ideal clock
  ports, while the delivered constraints, whose session drives the clock
  ports, name another register. That register sat 78 ps (``clk_core``) and
  66 ps (``clk_buf``) later in flat timing than the target. The hand-off
  views now hold a report of each corner with the arrivals at the register
  that the constraints name and the clock ports driven as the constraints
  drive them (``reports/clocks_CORNER.rpt``), against which the slot now
  balances. A first version that put that register into the model's own
  ports report made the read-back check fail (225 findings, the model up to
  27 ps optimistic at the typical and fast corners), since the model's port
  slacks count from the register of its own session, so the ports report
  stays as it was.
- After routing, the slot's ``clk_buf`` registers were early by up to
  0.21 ns, and the balance put in one stage ahead of the tree's roots. With
  the chain's cell that stage drove all of the roots' load and came out at
  0.37 ns, three times the step the balance expected, so the second round
  took it out again. Such a stage now takes the largest cell of the last
  stage (``sg13g2_buf_16``).

With both changes, on the same encoder views (a scratch run in the release
clone of commit 162bf5f with the two changes applied), flat timing passed
with no miss:

==============  ========  ============  ===========  ============
slice           clock     reference ns  skew low ps  skew high ps
==============  ========  ============  ===========  ============
u_input_slice   clk_core  2.603         +83          +132
u_output_slice  clk_core  2.603         +25          +83
u_launch        clk_buf   1.289         -22          +95
u_capture       clk_buf   1.289         -21          +125
==============  ========  ============  ===========  ============

The driven report overshoots as the ideal one fell short: ``clk_core`` now
sits up to 132 ps late against a limit of 150 ps, since the constraints'
driver (``sg13g2_buf_4``) gives a slower edge at the pin than the slot's
port does. A balance on flat timing itself, with the encoder's netlist and
parasitics, would take the error out and was not built.
