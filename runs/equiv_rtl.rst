Proof of the placed netlist against the RTL
===========================================

Below, ``CACHE`` stands for the folder outside the repository that held this
work's builds and sign-off outputs, and commands are given from the root of
the repository.

Cause
-----

``make equiv-rtl`` on the frozen RTL (last changed in 07ffc88, last run in
the main build folder before this change) ended with no answer after 817 s of
its 900 s budget. The equivalence checker found no
relation between the registers, left 1,129 registers of the RTL unknown, and
compared 166 points only in part, because they rest on 80 registers of the
RTL that have no partner in the netlist. Those 80 are
``u_candidate.g_out[0..4].entry[39:24]``, the ``cd_position`` field of the
candidate unit's output FIFO, which only an assertion reads, so synthesis
removes them as unused.

With the block job's setting, each unit proved alone, so the cause lay
between the units rather than inside them. Every unit was synthesized by itself with the flow's synthesis settings and a 7.142 ns
clock, and proved against its own RTL with the block's job (from reset, scan
enable low). Where unknown values of the RTL could match any netlist value,
every unit proved within 9 s. Where they could not, the five units with reads
past an array's end took up to 168 s, and the cost unit gave no answer:

==============  ================  ===================  ===================
unit            before, unknowns  before, unknowns     after, unknowns
                match any value   held to all values   held to all values
==============  ================  ===================  ===================
input_framer    4 s               25 s                 2 s
candidate_unit  1 s               11 s                 1 s
comparator      9 s               168 s                5 s
compare_engine  1 s               2 s                  0 s
cost_unit       5 s               no answer, 287 s     3 s
emitter         0 s               not run              1 s
match_store     0 s               not run              0 s
output_fifo     1 s               not run              0 s
passthrough     0 s               not run              1 s
==============  ================  ===================  ===================

Every entry is a proof (equal) unless it says otherwise, and the times are
those of the proof alone, on 4 threads. The last column is of 5292cf2, and
the cost unit proved in 3 s on 40a112d as well. compare_engine was proved with
``RESULT_DEPTH`` 10, the comparator's value at ``BLOCK_BYTES`` 48.

The reads that synthesis warns of are indexes that can pass the end of an
array whose depth is not a power of two:

==================================  ============  =====  =============
read                                unit          depth  index range
==================================  ============  =====  =============
``queue[queue_read]``               input_framer  96     0 to 127
``out_entries[out_read]``           candidate     5      0 to 7
``results[result_read]``            compare       10     0 to 15
``order[order_read]``               comparator    50     0 to 63
``length_entry[look_address]``      cost_unit     96     0 to 127
``choice_entry[ring_forward(..)]``  cost_unit     96     0 to 127
==================================  ============  =====  =============

The RTL reads x past the end, and the reference writes each read as a shifter
across the whole array with an x for the indexes past its end. At the block
level two things go wrong. The shifter makes every bit of ``out_head`` depend
on every bit of the five candidate FIFO entries, ``cd_position`` included, so
the comparator's input points rest on registers that the netlist does not
have. The x of ``results`` and of ``choice_entry`` crosses into the comparator
and the emitter (``result_end`` of all 12 engines, ``issue_length``), where
the search has to find values for it before it can pair registers.

Fix
---

Five of the reads now compare the index with every entry and give zero where
none matches. The choice read of the cost unit goes through a view of 128
rows instead, in which the rows past the ring repeat the last 32 entries, so
that it stays a plain indexed choice (see the timing below). The function does
not change, because every index is a pointer that its own logic keeps inside
the array from the reset on. ``out_read``, ``result_read``, ``order_read`` and
``queue_read`` wrap at the depth, ``look_address`` steps back inside the ring
after it is armed and is not read before, and the choice address is the ring
base plus the emitter's position within a block. A defined value where the
RTL had x is also one of the values that x allowed.

This is an RTL change after the freeze, and the proof's report is its reason.
The reads were changed in steps, the candidate FIFO first, since the report
named its registers:

=================================  ===========================  ======  ======
run                                result                       time    budget
=================================  ===========================  ======  ======
frozen RTL                         no answer, 1,129 unknown     817 s   900 s
candidate FIFO read only           no answer, 965 unknown       696 s   900 s
all six reads                      equal                        13 s    900 s
all six, unknowns held             equal                        12 s    300 s
final RTL, unknowns held           equal                        11 s    300 s
=================================  ===========================  ======  ======

In the first three rows an unknown value of the RTL could match any netlist
value. With the reads fixed the reference has no x from an index, so the job
now holds the netlist to the RTL's every value, and the budget
(``EQUIV_BUDGET_S``) is 300 s. A proof of the synthesized netlist of the
frozen RTL was started to separate synthesis from layout, and stopped after
about 70 s once the shifter cause was found, so it gave no result.

``make equiv-bad`` still finds the changed gate in the fan-in of
``m_axis_tvalid``: not equal against the synthesized netlist after 1 s, and
not equal against the RTL after 30 s. CI now runs ``equiv-rtl`` beside
``equiv-placed``, which adds about 11 s to ``ci-flow`` (52 s in all with the
placement already built).

Synthesis and timing
--------------------

The first version of the fix read zero past the ring in the choice read too.
That put a gate on the path from ``choice_base`` through the emitter into the
match tables, and the routed layout missed the flow's period of 6.896 ns by
0.031 ns at ``u_match_store.u_match0.u_macro/A_MEN``. The view brings the path
back to where it was. Synthesis, and the layout tool's timing after routing,
each layout built from the tree of c3df98f with only the RTL changed
(``CACHE/cmp``):

=================================  ==========  ===========  ==========
figure                             frozen RTL  zero in the  final
                                               choice read
=================================  ==========  ===========  ==========
cells                              30,795      30,921       30,854
registers                          10,378      10,378       10,378
area (um2)                         1,668,266   1,668,930    1,668,396
synthesis estimate of slack (ns)   0.13        0.10         0.13
setup, slow, 6.896 ns              +0.188      -0.031       +0.170
setup, slow, 7.142 ns              +0.295      +0.207       +0.408
hold, fast                         +0.057      +0.028       +0.041
shift setup, slow, 40 ns           +11.128     +10.766      +11.347
=================================  ==========  ===========  ==========

TNS was 0 in every row but the 6.896 ns setup of the zero version. The worst
hold of the final layout is at an SRAM data input of the output FIFO
(``u_output_fifo.u_fifo.u_macro/A_DIN[11]``), which the change does not
touch. These are the layout tool's figures, not sign-off timing.

Sign-off's rtl check
--------------------

Sign-off's ``rtl`` check compares the final netlist with the RTL register by
register, from matching states, so it also meets states that the design never
reaches from reset. On the frozen RTL (whole sign-off of 64ca617) it left 16
of 34,230 compare points undecided and rested them on 64 random runs of
20,000 cycles. The 16 are the next states of
``u_comparator.output_address[9:0]`` and ``output_length[5:0]``, which read
``result_end`` of the 12 compare engines through the choice of the longer run
(``pick_second``, ``best_valid``). In a state with ``result_read`` past the
end the RTL reads x there. We take that x to be the reason, because the same
check proves these points once the read has a defined value.

``signoff run signoff/sldc_enc.toml --only rtl`` on the layout of the final
RTL (``--out CACHE/signoff_rtl``):

==========================  ==============================  ================
figure                      frozen RTL, 64ca617             final RTL
==========================  ==============================  ================
registers' next states      10,357 of 10,373 proved         10,373 of 10,373
outputs, clocks, resets     proved                          proved
points on random cycles     16                              none
time                        434 s                           39 s
==========================  ==============================  ================

The report of the final RTL lists no point that is not proved, and has no
random item::

    "10373 of 10373 registers' next states proved equal to the RTL"
    "compared only with scan_en = 0, test_mode = 0"

Checks after the change
-----------------------

On the final RTL, in ``CACHE``:

==========================================  ========================================
check                                       result
==========================================  ========================================
``python3 model/test_model.py``             22 passed, 0 failed (committed tree)
sign-off ``lock``, ``design``, ``bench``    pass (2, 14 and 16 items), 1000 bytes
                                            per 1000 cycles, pass-through 2 cycles
``make xsim``                               pass on the RTL and the synthesized
                                            netlist
``make scan-sim``                           pass, all 9 chains shift at their length
``make ci-flow``                            pass, 52 s with placement already built
==========================================  ========================================

Coverage and mutants were not run here; the whole sign-off of the closed
layout ran them (runs/signoff_closure.rst: 100% lines, 99.7% branches,
mutants 30 of 30 and 18 of 20 control).

After closure
-------------

On the closed layout (RTL of 40a112d, layout of ab373b3), ``make equiv-rtl``
proved the placed netlist in 24 s, ``make equiv-routed-rtl`` the routed base
netlist in 32 s, and ``make eco-equiv-rtl`` the ECO revision's netlist in
31 s, each equal to the RTL. The whole sign-off's ``rtl`` check proved every
compare point (runs/signoff_closure.rst).

Against the frozen RTL
----------------------

That the function is unchanged from the frozen RTL (the RTL of the layout of
64ca617, commit 282a595) was first argued for each pointer above. Three
proofs of the new placed netlist against the frozen RTL followed: the first
on the placed netlist of the section above, the other two on the placed
netlist of the closed layout (ab373b3), with the synthesis stages as hints
and two threads:

=======================================  ==========  ==============================
reference's x                            budget      result
=======================================  ==========  ==============================
must agree at every value (``free``)     600 s       no answer
must agree at every value (``free``)     3,600 s     no answer after 2,868 s: no
                                                     relation found, 1,129
                                                     registers of the reference
                                                     unknown
may take any value that serves           300 s       equivalent in 32 s
(``dont_care``)
=======================================  ==========  ==============================

With ``free`` the proof asks more than the change claims: where the frozen
RTL reads past an array's end it gives x, and the new RTL gives one defined
value there, which cannot agree with every value of the x. ``dont_care``
asks what the change claims: that the netlist does one of the things the
frozen RTL allows. ``make equiv-frozen-rtl`` runs that proof (32 s, exit 0)::

    equiv: placed against frozen RTL: exit 0 after 32 s
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ... golden_x: dont_care (an x in the golden may be any value) ...

``make equiv-frozen-rtl-bad`` runs it on the placed netlist with the gate of
``u_output_fifo.queue_valid[0]`` changed, and it found the difference::

    equiv-frozen-rtl-bad: changed against frozen RTL: exit 1 after 148 s
    Verdict: NOT-EQUIVALENT (exit 1)

Both read the frozen RTL from the repository's history, so they fail in a
clone without commit 282a595; neither is part of CI or ``make signoff``.

