The 180 MHz grade: runs grade-1 and grade-2
===========================================

The speed baseline (runs/speed-baseline.rst) found release 1.1's layout
0.201 ns short of 5.555 ns, almost all of it in the lanes' first multiply
stage, whose logic synthesis and repair had built for 6.25 ns. Two layout
runs followed, each judged by sign-off's timing of the routed layout
(``signoff run signoff/mwi_180.toml --only slack,electrical``).

grade-1: synthesis and layout at 5.555 ns
-----------------------------------------

Commit bb4fabe: the grade's own constraints (``mwi_180_func.sdc`` and
``mwi_180_flow.sdc``) for synthesis and every layout stage, with the flow's
scripts and margins as in release 1.1 (``make GRADE=180 finish``, 2.5
minutes on 4 threads). The flow's own timing of the routed layout gave
+0.167 ns setup and +0.052 ns hold; sign-off gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 136 s
   PASS  slack        39 of 39 items passed, 136 s
   figures: period_ns=5.555 setup_slack_ns=0.26258 hold_slack_ns=0.078039

.. include:: speed-grade-1.inc

Every class has positive slack. The partial-product stage's logic and wire
fell from 4.640 to 4.173 ns on its worst path, and the 4-tap sum's from
4.572 to 4.001 ns: synthesis at the grade's period builds faster multipliers
and adders, and the cloning step, whose slack bound is a tenth of the
period, now clones 40 weight registers instead of 23 (runs/clones.rst).
The SRAM inputs that failed in the baseline kept +0.452 ns. The skew of the
lane stages stayed at -0.1 to -0.21 ns.

grade-2: a clock trunk for each lane
------------------------------------

Commit 46a24a2 gave each lane's six clock gates one ``sg13g2_buf_16`` of
their own, placed at the gates' centroid, which the register tree took as
one clock pin. The lane's stages then share the tree down to that buffer,
and the derates act only on the gates and their branches.

.. include:: speed-grade-2.inc

The lane stages gained what the baseline's diagnosis predicted: the
partial-product stage's skew went from -0.212 to +0.069 ns and its slack
from +0.263 to +0.363 ns. But the lanes' registers, about 60% of those on
``clk``, now sat one buffer deeper than the others, which moved the mean
clock arrival that the port budgets count from. The input paths from
``bbox_ready`` and ``coord_tready`` into the box and output clock gates fell
from +0.381 to +0.140 ns, below grade-1's worst. Commit 1ef87b3 took the
trunks out again, and the grade is built as in grade-1.

A trunk that keeps the mean arrival would need the tree builder to balance
the trunk's pin with its insertion delay, which it does not take
(it ignores a clock latency set on a pin). With grade-1 at +0.263 ns, no
further run was made for the lane skew.

What was not changed
--------------------

* The RTL. Every lane stage fits its budget once synthesized for the period
  (specification, section Stage budgets), so no register stage moves, and
  both grades build from the same RTL.
* The repair margins: setup 0.15 ns after routing and power recovery above
  0.3 ns after the tree. They were set from the gap between the flow's cell
  Liberty (revision 0.1.4) and sign-off's (0.1.3), which is a property of
  the libraries and not of the period: on grade-1 the flow read the worst
  setup path 0.096 ns below sign-off (+0.167 against +0.263 ns).
* The SRAMs' early clock (1.0 ns planned): the SRAM read side kept
  +0.442 ns and the inputs +0.452 ns on grade-1.
* Placement, which is timing-driven in both grades already. The baseline
  put 0.02 ns of the failing paths' 4.6 ns in wires, so no placement
  setting could have recovered the 0.2 ns.
* The weight fan-out and its repeaters. The cloning rule and the sizing of
  the weight-recoding repeaters run as at 160 MHz; the rule's slack bound,
  a tenth of the period, already follows the grade, and the weight load
  into the registers kept +0.350 ns on grade-1.
* The hold margin of 0.05 ns. The flow-to-sign-off comparison of every
  endpoint on the grade's layout (runs/signoff.rst, run ``signoff-180-1``)
  found sign-off at worst 0.027 ns below the flow where its hold slack was
  under 0.3 ns, inside the margin, as on release 1.1's layout (0.030 ns).

The grade's routed layout
-------------------------

.. image:: layout-180.png

Drawn from the DEF of ``build/flow_180`` (run ``signoff-180-1``) by
``QT_QPA_PLATFORM=offscreen FLOW_BUILD=build/flow_180
FLOW_PICTURE_STAGE=5_finish FLOW_PICTURE_RESOLUTION=2.67
FLOW_PICTURE_OUT=runs/layout-180.png openroad -exit flow/picture.tcl``:
cells, SRAMs, pins and the Metal5 and TopMetal1 grid, as for the 160 MHz
grade's picture.
