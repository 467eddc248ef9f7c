Speed baseline: release 1.1 at 5.555 ns
========================================

Before any change for the 180 MHz grade we timed release 1.1's layout
(``int-5``, routed DEF sha256 6d9b5035ec12..., netlist 13f6b9024b3c...) at
the grade's period of 5.555 ns, with everything else as released. Every
later decision of the grade cites this record.

Two runs were made:

* ``baseline``: ``signoff run signoff/mwi_180.toml --only slack,electrical``
  with ``-D layout=`` pointing at release 1.1's finished layout, so that the
  sign-off extracts it and times it with the grade's constraints (both modes,
  three corners).
* ``baseline-placed``: release 1.1's placed checkpoint (``2_place.odb``)
  timed by the flow's timer with the grade's flow constraints and placement
  parasitics (``make speed_classes GRADE=180 SPEED_RUN=baseline-placed
  SPEED_PLACED=...``, which runs ``flow/endpoint_slacks.tcl``).

The endpoints are sorted into classes by their start and end registers
(``scripts/speed_classes.py``). The first rule that matches names the class:
recovery checks, then ports, SRAM outputs, SRAM inputs, the weight registers'
inputs, the lanes' multiply stage by its start register (weights or
columns), the rest of the lane pipeline, the window and the lanes' column
copy, and the vertical pass.

Sign-off on the routed layout
-----------------------------

The electrical checks passed (19 of 19). Setup failed:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 140 s
     fail setup/func/slow_1p08V_125C: -0.20109 ns (at least 0),
       g_lane[2].u_lane.weights_q[38]$_DFF_PN0_/Q to
       g_lane[2].u_lane.g_tap[3].u_mul_x.partial_low_q[28]$_DFF_P_/D;
       130 of 32750 endpoints miss, by 6.554 ns in all
   figures: period_ns=5.555 setup_slack_ns=-0.20109 hold_slack_ns=0.080105

The shift mode, hold at every corner, recovery and the ports passed.

.. include:: speed-baseline.inc

Flow's timer on the placed checkpoint
-------------------------------------

.. include:: speed-baseline-placed.inc

Placement times the clocks as ideal, so the SRAMs' early clock, which the
clock-tree stage builds, is not yet there: all 256 SRAM read-data registers
fail by up to 0.503 ns. The flow's constraints leave the scan enable free,
so the class of ports also holds the scan outputs. The lanes' multiply stage
fails here as in sign-off, by about twice as much, since the flow's timer uses
the kit's newer cell Liberty (revision 0.1.4), which reads about 0.2 ns slower
than sign-off's 0.1.3 on these paths.

Diagnosis
---------

* **Lane multiply, first stage.** 102 of the 130 failing endpoints and
  -5.467 of the -6.554 ns are the paths from the lanes' weight registers
  through the partial-product logic into ``partial_low_q`` and
  ``partial_high_q``. The paths are 20 to 30 cells deep. Their wire delay
  is about 0.02 ns of 4.6 ns, so placement and routing are not the cause:
  the logic was built for 6.25 ns. The column side of the same stage (5
  endpoints) and the vertical pass's weights (13) fail for the same reason.
* **Skew on the lane stages.** On these paths the capture clock reaches the
  partial-product registers 0.17 to 0.27 ns before the launch clock reaches
  the weights. The launch and capture registers sit behind different clock
  gates of the same lane (the operand gate and the partial-product gate),
  and the tree splits their clocks two levels below the port, at about
  0.74 ns of a 2.46 ns insertion. The 5% early and late derates on the
  1.7 ns that the two paths do not share come to about 0.17 ns, most of the
  skew.
* **Stage budgets.** Against each path's own clock-to-output and setup,
  the partial-product stage is over its budget even at zero skew, the 4-tap
  sum fits by 4 ps, and the product stage fits only at zero skew. The
  derivation is in the specification's section on speed grades.
* **SRAM inputs.** Four address paths into bank 0 and 2 fail by up to
  0.151 ns. The SRAMs' clock comes 1.36 ns before that of their read-data
  registers, where 1.0 ns was planned, and the address path from
  ``u_bank_ctl.write_valid`` is 10 cells deep.
* Recovery, the ports, the SRAM read data and the window kept positive
  slack. The worst recovery path, from the compute reset synchroniser
  through the reset tree, kept +0.075 ns.

Decisions
---------

* Synthesize and lay out the grade at its own period (run ``grade-1``):
  synthesis and repair then build the multiply stages for 5.555 ns. No RTL
  stage is moved unless the stages still do not fit after that.
* Give each lane's gates a clock trunk of their own, so that the lane's
  stages share the tree down to it (run ``grade-2``).
* Keep the SRAMs' early clock at 1.0 ns planned: the read side had +0.440 ns
  and the address side fails only where the tree overshoots the plan.
