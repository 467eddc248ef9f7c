Release 1.0 against release 1.1
================================

Release 1.0 is sign-off run ``signoff-7`` (commit cbd5c1c, layout
``route-6``). Release 1.1 is the layout of run ``int-5``, rebuilt from a clean
checkout and signed off in run ``signoff-8`` (commit dc4161f) and in the
release run of the release commit (``signoff.rst``). Function, outline,
locked limits and the locked testbench are the same. The tables come from
both runs' reports and power folders (``scripts/release_table.py`` and
``scripts/power_breakdown.py``; the figures are kept in ``figures-signoff-7.tsv``,
``figures-signoff-8.tsv``, ``power-signoff-7.tsv`` and ``power-signoff-8.tsv``).

What changed
------------

* RTL: 15 more clock gates (168 in all). The lanes' column copy is clocked
  only in the cycle after the window loads new columns, 47.4% of the
  workload's cycles instead of 94.7%, and the control registers that change
  only on an event take a gate of their own (``gating.rst``).
* Clock tree: a branch of sized buffers under each clock gate, built from
  its registers by median cuts, leaves at 25 fF a unit of drive, each gate
  moved towards its registers as far as its enable slack allows; the tree
  builder builds only the part from the clock ports (``cts-power.rst``,
  ``integration-1.1.rst``).
* Ports and repair: a ``sg13g2_buf_4`` at each pass-through input that no
  repair may change and a buffer at its stage-1 register for any hold delay;
  the weight-recoding repeaters sized to ``buf_4``; power recovery of setup
  slack above 0.3 ns after the tree; one hold margin of 0.05 ns from the
  endpoint-by-endpoint comparison with sign-off (``ports-repair.rst``).
* Reset tree: each domain reset built as a tree of buffers after placement,
  in place of the chains that repair strung; 0.15 ns of setup margin in the
  repair on extracted wires (``integration-1.1.rst``).
* Timing views written from the cell Liberty that sign-off reads
  (``views-route-6.rst``).

Figures
-------

.. include:: release-1.1.inc

The review points of release 1.0, before and after:

.. list-table::
   :header-rows: 1

   * - point
     - release 1.0 (``route-6``)
     - release 1.1
   * - slew at the pass-through's stage-1 inputs, slow corner, worst
     - 1.346 ns, 170 of 194 pins at 0.5 ns or more
     - 0.347 ns over 387 pins (register inputs and the far ends of the long
       nets), none at 0.5 ns or more (``signoff-8``)
   * - pass-through input cells
     - 228 ``sg13g2_dlygate4sd3_1``, 42 ``dlygate4sd2_1``, 13
       ``dlygate4sd1_1``, 65 buffers (348 cells)
     - 193 ``sg13g2_buf_4`` at the pins, 193 buffers at stage 1
   * - ``buf_1`` repeaters after the weight-recoding gates
     - three on the worst setup path (0.98 ns), 81 on the 300 worst paths
     - 112 sized to ``buf_4`` after the tree; the worst setup path of the
       block is a lane's column copy to a partial product (+0.494 ns)
   * - hold margin of the flow
     - 0.05 ns, and 0.15 ns at the registers behind data inputs and at the
       SRAM inputs (7,799 registers through the reset synchronisers)
     - 0.05 ns everywhere; sign-off read the near endpoints at worst
       0.030 ns below the flow (``signoff-8``)
   * - hold repair cells
     - 6,538
     - 838

Power by group
--------------

The power breakdown of ``signoff-8`` beside that of ``signoff-7``:

.. include:: power-signoff-8.inc
