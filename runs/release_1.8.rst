Release 1.8 from one clean rebuild
==================================

The rebuild of release 1.8 ran ``make signoff`` in three parts side by side,
each from a fresh clone of commit 75d03b4 beside the locked files, with
``build/`` linked to a new, empty cache folder, an otherwise empty
environment and an empty ``HOME``, and every sign-off recording its
figures::

    env -i PATH=... HOME=EMPTY PYTHON_EXE=... make signoff THREADS=4 SIGNOFF_PARTS=PART SIGNOFF_FLAGS=--record

=================  =======  =======  ============  ====
parts              start    end      run time      exit
=================  =======  =======  ============  ====
base               19:18    20:37    1 h 19 min    2
eco eco150         19:19    21:07    1 h 49 min    2
compact            19:18    20:52    1 h 34 min    2
=================  =======  =======  ============  ====

All seven sign-offs gave SIGNOFF PASS (runs/signoff_1.8.rst). The base's GDS
came out the same bytes in the base part and in the ECO part, and both ECO
revisions have the same GDS (``make eco-same``):

=========================  ========
GDS                        sha256
=========================  ========
base                       f0088561
145 MHz and 150 MHz        f592b826
compact derivative         50a3bb5e
compact 145 MHz            58a54b10
``sldc_slot``              005d5f2c
``sldc_slot_eco``          6d91e3fd
=========================  ========

A first run of the same kind from commit 162bf5f, without ``--record``, had
stopped on the recorded figures of release 1.7, on four skew misses of the
slot's flat timing and on the compact derivative's ECO round (runs/slot.rst,
Release 1.8; doc/floorplan.rst, Compact derivative); the fixes of both are in
75d03b4.

Project checks that failed
--------------------------

Every project check of the three parts passed but these:

==================  =========  ===================================================================
check               part       cause
==================  =========  ===================================================================
power-modes,        base,      the scan shift run filled 1,300 cycles before its window, fewer than
power-modes-eco,    eco,       the 1,797 registers of the longest chain, so scan_out was unknown
power-modes-eco150  eco150,    in the window; the fill now follows the layout's chain report
(compact: both)     compact
clock-power         base       reads the power runs of every mode, so it followed power-modes
check-views         base,      the read-back of the views: the model's ports report named the
                    compact    constraints' reference register, not the one of its own session,
                               which its port slacks count from (225 findings, up to 27 ps)
check-floorplan     compact    the floorplan check's settings reader took no array element, which
                               the derivative's ECO round period first was
flat-timing-eco     eco        ``sldc_slot_eco``: ``u_capture`` 151 ps late against the reference
                               register at the slow corner, over the limit of 150 ps; left open
==================  =========  ===================================================================

The fixes are commits 202fbfa (scan fill), 9bfb0ea (ports report) and
0102d05 (the setting's name), which change the checks, the hand-off view
script and the way the compact derivative names its ECO round period, and no
layout. The failed checks were run
again on the same builds after a pull to 9bfb0ea, each with its log in
``build/signoff/logs/rerun-CHECK.log`` of its part:

==========================  =========  ======
check                       part       result
==========================  =========  ======
power-modes                 base       pass
clock-power                 base       pass
check-views                 base       pass
power-modes-eco             eco        pass
power-modes-eco150          eco150     pass
check-views-eco150          eco150     pass  
compact-check-floorplan     compact    pass
compact-power-modes         compact    pass
compact-power-modes-eco     compact    pass
compact-check-views         compact    pass
==========================  =========  ======

Every GDS hash above was the same after the reruns. ``make ci`` passed from a
shallow clone of 9bfb0ea with an otherwise empty environment and an empty
HOME, THREADS=3, in 15 min 11 s beside the reruns.

The scan shift power runs now fill 1,813 cycles. Power of every mode at the
typical corner, from ``make power-modes`` and its revisions:

===============  ========  ==============  ==========
layout           idle      pass-through    scan shift
===============  ========  ==============  ==========
base             0.92 mW   11.25 mW        49.59 mW
145 MHz          0.95 mW   11.28 mW        49.60 mW
150 MHz          0.98 mW   11.31 mW        49.60 mW
compact          1.05 mW   10.93 mW        50.40 mW
compact 145 MHz  1.09 mW   10.97 mW        50.40 mW
===============  ========  ==============  ==========

Not run in release 1.8: the kit's full DRC deck with its extra rules, and
the rebuild of earlier releases.
