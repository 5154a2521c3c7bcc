.. ============================================================================
.. r08_mutants.rst  First mutant runs at both levels
.. ============================================================================

=====================================
R08  First mutant runs at both levels
=====================================

The sign-off command's mutants check ran at both levels once every bench run
passed (commit ``29c5cdb``, ``signoff run signoff/LEVEL.toml --only mutants
-j 8``). Both pass the bars of 26 of 30 mutants over all modules and 14 of 20
in control logic. CI runs this check at both levels from now on.

.. table:: Mutant runs

   =========  =======  =========  ==========  =========================
   Level      Result   Survivors  Time        Set aside by rule
   =========  =======  =========  ==========  =========================
   rat_top    PASS     7          12 min      14
   rat_slice  PASS     7          4 min       10
   =========  =======  =========  ==========  =========================

The survivors still need better tests. They fall into four groups:

* Free-list push steering (``rat_free_list.v`` lines 316 to 339): a release
  written at the wrong ring row, or a row write forced on, goes unseen while
  the ring has room, because the bench's releases seldom wrap the tail into
  a new row in the same cycle as a pop near it.
* First-writer selection of the walk (``rat_walk.v`` line 247): a mutant
  that takes the highest instead of the lowest walked writer of an entry
  survives. A walk window that holds two writes of one entry, with distinct
  prior tags, would catch it (design review, finding 4).
* Checkpoint bank choice and capture (``rat_ckpt_capture.v`` lines 88 and
  148), and one bit of the history write data (``rat_hist_ram.v``): a
  restore must read back that exact checkpoint or row to see them.
* The group-number room compare (``rat_group_in.v`` line 345) and the ERROR
  path for a core-domain access during a core reset (``rat_csr.v`` line 125).
