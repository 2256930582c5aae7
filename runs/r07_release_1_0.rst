r07: the ECO revision with the release bars, and release 1.0
=============================================================

Run r07 is ``signoff run -j 8 signoff/mdu_eco2.toml --release`` on the ECO
revision's layout (change 2's final DEF and GDS) as run r06's ``make
signoff`` built it from a clean checkout of commit 3fbd20c. It ran from a
checkout of commit c71340c, whose design files, flow, constraints and
sign-off configurations equal those of 3fbd20c, so that every stage stayed
up to date by content and nothing was built again. It took 22 minutes on
eight threads and gave ``SIGNOFF PASS mdu_eco2: 31 passed`` with nothing
open, rebuilt, levels and faults not applicable. The excerpt is
r07_release_eco2.txt.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       9 of 9 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   slack setup/func/slow_1p08V_125C: 0.26799 ns, u_cost.u_parity_tracker.input_cost[51] to best_cost[15]
   slack hold/func/fast_1p32V_m40C: 0.066393 ns, u_cost.g_lane[3].field_sad_1[14] to u_search.g_lane[3].u_lane.sad[12]/SCD
   slack removal/func/fast_1p32V_m40C: 0.27313 ns, u_core_reset.stage2 to u_decide.config_pending/RESET_B
   SIGNOFF PASS mdu_eco2: 31 passed; not applicable: rebuilt, levels, faults

The base's release run r06d (commit e12748b) stands: between e12748b and
3fbd20c only the bench patches of the two changes and the verification notes
changed, none of them an input of the base.

Hold and removal
----------------

The README and the run table gave the base's worst hold as +0.050 ns. That
figure is a removal check, from ``presetn`` to the APB reset synchronizer's
second stage (``u_apb_reset.stage2``) in the shift and capture modes at the
fast corner, and the sign-off command's hold_slack_ns figure takes the lower
of hold and removal. The figures are now given apart:

.. list-table::
   :header-rows: 1

   * - layout (run)
     - hold, worst (ns)
     - endpoint
     - removal, worst (ns)
     - endpoint
   * - base (r06a)
     - +0.066, func and capture, fast
     - u_search.g_lane[3].u_lane.sad[12] (SCD)
     - +0.050, shift and capture, fast
     - u_apb_reset.stage2 (RESET_B from presetn)
   * - change 1 (r06b)
     - +0.066, func and capture, fast
     - u_search.g_lane[3].u_lane.sad[12] (SCD)
     - +0.222, shift and capture, fast
     - u_apb_reset.stage2 (RESET_B from presetn)
   * - ECO revision (r06c, r07)
     - +0.066, func and capture, fast
     - u_search.g_lane[3].u_lane.sad[12] (SCD)
     - +0.273, func, fast
     - u_decide.config_pending (RESET_B from u_core_reset.stage2)

The reset bypass binds because in shift and capture ``test_mode`` makes each
reset pin drive the registers directly, so the tester's resets are ordinary
clocked inputs with a minimum input delay of 0 at the mean clock arrival. In
the functional mode the same paths have no removal check, since the release
is resynchronized and the constraints drop their hold relation. The shortest
path from ``presetn`` runs through one buffer to the synchronizer's own
flops, whose clock leaf arrives 35 ps after the mean arrival of ``pclk`` at
the fast corner, so its removal margin is the smallest. In change 1 the ECO stage's
design repair put three more buffers on that input (load_slew15048 to
load_slew15061 in the path report), which is why the changed layouts read
+0.222 ns there.

Release 1.0
-----------

Release 1.0 is commit 3fbd20c: the base (r06a with the release bars in
r06d) and the ECO revision (r06c with the release bars in r07) are signed
off from its content. Later commits up to the one that marks the release
change only documents, run records and the excerpt generator.
