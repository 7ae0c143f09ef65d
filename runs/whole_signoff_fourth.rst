Fourth whole sign-off from a clean checkout
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
d16f44c with an empty build folder, in 95 minutes on 8 threads. The RTL,
constraints and layout scripts are those of the third run (commit a6444a3).
What changed is the proof of the surviving mutants, which the run now
repeats after the sign-off command (``check-survivors`` and
``bad-survivors``, Cervia-RA project checks, Surviving mutants).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cervia_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cervia_top_b (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

runs/signoff.csv came out byte for byte as the third run left it, and the
project's checks gave the third run's figures (flat timing +20.7 ps setup at
SS and +9.7 ps hold at FF for stepping A). ``cervia_top_b`` stays open on the
frozen check under its 'tool:' row, retried in this session with the same
message. The draw left the same eight survivors as the third run, four a
level, and all eight were proved:

.. code-block:: text

   proved sweep_clear_address
   proved coalesce_entry_reset
   proved tally_arrival_valid
   proved tally_idle_data
   proved bank_pipe_host_store
   proved rowcount_host_read
   proved rowcount_idle_read
   proved cfg_bridge_abandon

Each harness refused its caught mutant with a counterexample, as every other
check refused its bad input. The proofs ran one after another here, which
added about 20 minutes to the run. CI passed at the same commit in 11
minutes 5 seconds.
