Hand-off views and their read-back
==================================

In the commands below, ``CACHE`` stands for the build folder outside the
repository that the layouts were copied into, and make is run from the root
of the repository.

Cause
-----

The top-level owner takes each revision as a set of views, and a timing model
that disagrees with the block's own timing would show up only at the top, as
a miss that the block never had or as a hold miss hidden from view. The
hand-off lacked the typical corner, a netlist with supply pins and a
manifest, and nothing read the views back.

Fix
---

``make handoff`` now writes, for the base revision (7.142 ns) and the ECO
revision (6.896 ns), the GDS, the LEF, the netlist with and without supply
pins, a timing model and SPEF at the slow, typical and fast corners, the SDC
of both modes and ``manifest.txt``. Every model session also writes the
block's own worst setup and hold slack through each port, and the clock
arrivals that the port budgets count from (``reports/ports_CORNER.rpt``).

``make check-views`` places each model in ``handoff/sldc_top.v``, times it in
OpenSTA with ``handoff/sldc_top.sdc`` (the block's budgets moved from its
registers' clock arrival to the clock pin) and compares the port slacks with
the block's. ``scripts/check_views.py`` also holds the LEF, both netlists and
the models to the ports of the RTL, the LEF's pins to their edge and layers
in the flow settings, the obstructions to Metal1 to Metal5 and TopMetal1, and
the files to the manifest.

Run
---

The layouts are the ones that both whole sign-offs ran on (base layout of
64ca617, ECO round 1 on it), copied into a build folder of its own. Their
databases were kept as they were with make's ``-o``, because the copied
stages' content stamps name the old folder and would have started the flow
again::

    make handoff check-views check-views-bad BUILD=CACHE THREADS=4 \
        -o CACHE/route/3_detail_route.odb -o CACHE/eco/round1/eco.odb \
        -o CACHE/final/slow.spef -o CACHE/final/sldc_enc.gds \
        -o CACHE/eco/sldc_enc_eco.gds

The views, with their sizes in bytes from the manifests:

===========================  ==========  ==========
file                         base        ECO
===========================  ==========  ==========
``sldc_enc.gds``             68,073,670  68,071,588
``sldc_enc.lef``             1,115,588   1,115,666
``sldc_enc.v``               11,736,605  11,736,675
``sldc_enc_pg.v``            16,580,838  16,580,956
``sldc_enc_slow.lib``        1,260,280   1,260,233
``sldc_enc_typical.lib``     1,266,204   1,266,219
``sldc_enc_fast.lib``        1,268,276   1,268,279
``sldc_enc_slow.spef``       72,836,076  72,829,442
``sldc_enc_typical.spef``    72,836,073  72,829,439
``sldc_enc_fast.spef``       72,836,076  72,829,442
``sldc_enc_func.sdc``        172,026     169,725
``sldc_enc_shift.sdc``       121,848     120,587
===========================  ==========  ==========

Both revisions passed with no finding. 370 budgeted ports were compared at
each corner, and the model's slack minus the block's was:

========  ==================  ==================  ==============================
corner    setup               hold                most pessimistic port
========  ==================  ==================  ==============================
slow      -0.0662 to +0.0001  -0.0661 to +0.0001  ``pt_out_valid``
typical   -0.0525 to +0.0001  -0.0522 to +0.0001  ``pt_out_data[11]``
fast      -0.0355 to +0.0001  -0.0350 to +0.0001  ``pt_out_data[63]``, ``[11]``
========  ==================  ==================  ==============================

The ranges are the same for both revisions to 0.1 ps, as the ECO round did
not touch the port paths or the clock trees. The block's own worst slacks at
the budgeted ports were:

========  ======================================  ==================================
corner    setup, base / ECO                       hold, both
========  ======================================  ==================================
slow      0.987 / 0.847 ns (``m_axis_tready``)    0.127 ns (``pt_in_data[135]``)
typical   1.980 ns (``pt_out_valid``)             0.066 ns (``pt_in_data[135]``)
fast      2.335 ns (``pt_out_valid``)             0.029 ns (``pt_in_data[65]``)
========  ======================================  ==================================

The block's port figures come from sessions with undriven inputs and clock
pins, so they differ from the sign-off timing, which drives every input with
``sg13g2_buf_4``.

Findings
--------

The first read-back used ideal clocks at the top, and ``pt_in_data[0]``
showed 1.544 ns of setup slack against the block's 2.352 ns. OpenSTA takes
the model's clock tree delay out of every arc when the clock is ideal, so the
top's clocks are now propagated.

With propagated clocks the inputs agreed to 0.1 ps, but the outputs were off
by about 5% of their clock-to-output delay, for example 1.349 ns against
1.416 ns at ``pt_out_data[0]``. The model's clock-to-output arcs are underated, while its
setup and hold arcs hold the block's derates. The top SDC now applies the
block's cell and net derates, which leave check arcs alone, and the
integration notes ask the top to do the same.

The remaining pessimism is clock reconvergence. At the slow corner the
block's path to ``pt_out_valid`` gets 0.066 ns of credit for the clock tree
that its register shares with ``u_buf_reset.u_sync.stage2_q``, the register
that the budgets refer to, and the model can hold no such credit. The check
therefore lets a model be pessimistic by up to the reference register's
early-to-late clock spread plus 2 ps (0.084 ns for ``clk_buf`` and 0.156 ns
for ``clk_core`` at the slow corner), and optimistic by 2 ps at most. The
2 ps was chosen after the first full read-back, whose largest difference
other than reconvergence was 1.2 ps (the load interpolation of an output).

Bad views
---------

``make check-views-bad`` spoils a copy of the ECO revision's views: it
renames ``pt_in_valid`` to ``pt_in_valx`` and moves ``s_axis_tvalid`` to
Metal3 in the LEF, flips ``m_axis_tready`` to an output in the slow model,
and hands the slow model off as the fast one. The check failed with 749
findings, among them every one that ``tests/cases/views_bad/expected.txt``
lists::

    FAIL manifest: sldc_enc.lef differs from its entry
    FAIL lef: port pt_in_valid missing
    FAIL lef: extra port pt_in_valx
    FAIL lef: s_axis_tvalid on Metal3, allowed Metal2 Metal4
    FAIL slow liberty: m_axis_tready is output, not input
    FAIL fast liberty: nom_voltage 1.08, not 1.32
    fast hold: 370 ports, model minus block from -0.7086 ns (s_axis_tdata[18]) to +1.2780 ns (m_axis_tdata[3])

The slow model in the fast corner's place made the hold slack of
``m_axis_tdata[3]`` look 1.278 ns better than it is, which is the miss that
writing each corner in a session of its own avoids.

Not checked
-----------

* The slacks of the clock, reset, scan and test ports (24 ports) were not
  compared. Their bounds in the block are on wires inside it, which a model
  cannot carry, and they have no budget at the top.
* The models were compared at one operating point, with no slew on the
  inputs and clock pins and 10 fF on every output. Other slews and loads rest
  on the models' tables alone.
* The GDS, SPEF and SDC views were checked against the manifest only. The
  shift mode has no model, and no flat timing of the top through the SPEF
  was run.
* The LEF's pin positions were checked for their edge, not for the ranges of
  the floorplan, and its antenna figures were not checked.

Release 1.0
-----------

The release run (``make signoff`` from a clean clone of cf33083,
runs/release_1.0.rst) built the views of both revisions of the closed layout
and ran ``check-views`` on them, which ``make signoff`` now runs after
``handoff``. Both revisions passed with no finding. The model's slack minus
the block's, over the 370 budgeted ports, was the same for both revisions to
0.1 ps:

========  ======================================  ======================================
corner    setup                                   hold
========  ======================================  ======================================
slow      -0.0852 to +0.0001 ns                   -0.0834 to +0.0001 ns
          (``m_axis_tdata[24]``, ECO ``[0]``)     (``m_axis_tvalid``)
typical   -0.0430 to +0.0000 ns                   -0.0416 to +0.0000 ns
fast      -0.0151 to +0.0000 ns                   -0.0141 to +0.0001 ns
========  ======================================  ======================================

Every difference lies inside what the check allows: a model at most 2 ps more
optimistic than the block, and more pessimistic by no more than the
reference register's early-to-late clock spread plus 2 ps (at the slow corner
1.751 to 1.935 ns for ``clk_core``, so 0.186 ns). The clock arrivals of the
model sessions are in doc/integration.rst (Clocks and resets); they are the
same in both revisions. The slacks of the 24 clock, reset, scan and test
ports were not compared, as above.


Release 1.2
-----------

The release 1.2 run (``make signoff`` from a clean clone, runs/release_1.2.rst)
built the views of both revisions of the new base and ran ``check-views``.
Both revisions passed with no finding; their layouts are the same bytes, so
their figures are equal. 366 budgeted ports were compared (``m_axis_tkeep``
is a constant without a path, and the 24 clock, reset, scan and test ports
have no budget). The model's slack minus the block's:

========  ======================================  ======================================
corner    setup                                   hold
========  ======================================  ======================================
slow      -0.0842 to +0.0000 ns                   -0.0836 to +0.0000 ns
          (``pt_out_data[67]``)                   (``pt_out_data[62]``)
typical   -0.0459 to +0.0001 ns                   -0.0451 to +0.0001 ns
fast      -0.0320 to +0.0001 ns                   -0.0313 to +0.0000 ns
========  ======================================  ======================================

Every difference lies inside what the check allows: at the slow corner the
reference register's early-to-late spread is 1.697 to 1.876 ns, so 0.179 ns.
The new clock arrivals are in doc/integration.rst (Clocks and resets).

Release 1.3
-----------

The release 1.3 run (runs/release_1.3.rst) built the views of both
revisions and ran ``check-views``. Both passed with no finding. 366 budgeted
ports were compared, as in release 1.2. The model's slack minus the
block's:

========  =========  =====================================  =====================================
revision  corner     setup                                  hold
========  =========  =====================================  =====================================
base      slow       -0.2065 to +0.0001 ns                  -0.2055 to +0.0001 ns
                     (``s_axis_tready``)                    (``s_axis_tready``)
base      typical    -0.0525 to +0.0001 ns                  -0.0519 to +0.0001 ns
base      fast       -0.0597 to +0.0001 ns                  -0.0603 to +0.0001 ns
ECO       slow       -0.2066 to +0.0001 ns                  -0.2055 to +0.0000 ns
ECO       typical    -0.0914 to +0.0001 ns                  -0.0923 to +0.0001 ns
ECO       fast       -0.0415 to +0.0001 ns                  -0.0421 to +0.0001 ns
========  =========  =====================================  =====================================

The widest difference, at ``s_axis_tready`` at the slow corner, is within
what the check allows: the reference register's early-to-late spread there
is 2.1028 to 2.3241 ns, so 0.221 ns. The model takes the clock at its mean
arrival, 2.2134 ns, which the larger clock tree of this base raised from
1.786 ns in release 1.2 (doc/integration.rst, Clocks and resets).

Release 1.4
-----------

The release 1.4 run (runs/release_1.4.rst) built the views of all three
revisions (``make handoff`` and ``make handoff-eco150``) and ran
``check-views`` and ``check-views-eco150``. All three passed with no
finding, with 366 budgeted ports compared. The 145 MHz and 150 MHz views
share their GDS, LEF, netlists and SPEF, and their models differ in the core
period. The model's slack minus the block's:

========  =========  =====================================  =====================================
revision  corner     setup                                  hold
========  =========  =====================================  =====================================
base      slow       -0.0954 to +0.0001 ns                  -0.0948 to +0.0001 ns
                     (``pt_out_data[132]``)                 (``pt_out_data[129]``)
base      typical    -0.0699 to +0.0001 ns                  -0.0691 to +0.0001 ns
base      fast       -0.0446 to +0.0000 ns                  -0.0451 to +0.0001 ns
145 MHz   slow       -0.0954 to +0.0001 ns                  -0.0948 to +0.0001 ns
145 MHz   typical    -0.0635 to +0.0000 ns                  -0.0635 to +0.0001 ns
145 MHz   fast       -0.0446 to +0.0001 ns                  -0.0451 to +0.0001 ns
150 MHz   slow       -0.0954 to +0.0001 ns                  -0.0948 to +0.0001 ns
150 MHz   typical    -0.0635 to +0.0000 ns                  -0.0635 to +0.0001 ns
150 MHz   fast       -0.0446 to +0.0001 ns                  -0.0451 to +0.0001 ns
========  =========  =====================================  =====================================

The widest difference is within what the check allows: the early-to-late
spread of the reference register's clock at the slow corner is 1.719 to
1.900 ns, so 0.181 ns. Each model was written in a session that held its own
corner alone, so the fast model carries the fast clock-to-output delays.
