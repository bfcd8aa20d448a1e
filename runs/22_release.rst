.. ===========================================================================
.. 22_release.rst : release 1.0 run of sign-off
.. ===========================================================================

##################################################################
Run 22: release 1.0
##################################################################

1. Purpose
==========

After run 21's whole sign-off ended with SIGNOFF PASS, the release bars
were run on the same build: ``signoff run signoff/sighet_txs.toml
--release --out build/signoff-release``, from the clone at ``b86dda3``
(run 21's checkout with runs/signoff.csv as run 21 recorded it, and
signoff/pending empty). Under ``--release`` nothing may be open, the
record check compares the run's figures with runs/signoff.csv, and the
faults check runs the project's planted faults. The run took 41 min 9 s
(17:03 to 17:44) and 16.9 GB at most.

2. Verdict
==========

.. code-block:: text

   PASS  faults       3 of 3 items passed, 283 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sighet_txs: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check of run 21 passed again, and the two that a ``--record`` run
leaves out passed too:

- record: every recorded figure within its bar of runs/signoff.csv (18
  items), none missing, none unmeasured.
- faults: each planted fault made its check fail: the late pass-through
  patch (``pass_through_latency 3 cycles``), the open ``ro_valid`` in the
  four-state run, and ``scan_en`` held low in the scan flush. The check
  notes that its copies of the project leave out 115 built files of over
  1 MB, since the project is over 3 GB.

The not-applicable checks, as the command gave them: no ``[[rebuilt]]``
view is listed, the configuration freezes nothing, the kit has no antenna
rules, and no macro is a hardened block with a GDS and no netlist.

3. Release
==========

``b86dda3`` is tagged ``v1.0``. The commits after it change records and
documents only. The hand-off views are not committed: ``make signoff`` (or
``make views`` for the views alone) builds them into
``build/sighet_txs/views`` from a clean checkout, with their index in
``views/README``.

4. Not run or open
==================

- The detailed route's memory peak (47.7 GB in run 21) stays above the
  40 GB goal.
