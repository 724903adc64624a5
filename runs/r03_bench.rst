r03: testbench, mutants and coverage
=====================================

Sign-off's function checks on commit 58cdf42 (``signoff run signoff/kandy_sse.toml --only
lock,design,bench,coverage,mutants``, 4 cores).

.. list-table::
   :header-rows: 1

   * - check
     - before (852e958)
     - after (58cdf42)
   * - bench
     - 12 of 16 items; backpressure, reset_core, random seeds 1 and 2 failed
     - 16 of 16
   * - mutants
     - not run
     - 29 of 30 over all modules, 20 of 20 in control logic
   * - coverage
     - not run
     - 100% of 579 lines, 100% of 229 branches

Figures printed by the workload run: ``bins_per_cycle 3.9493``, ``dropped_bins 0``,
``latency_cycles 13``.

The four failing runs all showed report words that changed while ``m_axis_tready`` was low.
A trace of ``kandy_report`` showed the bench raising ``m_axis_tready`` 0.1 ns after an edge,
while the combinational ``load_output = ~m_axis_tvalid | m_axis_tready`` kept its old value
through the next edge. Forcing the report clock gate open, and then clocking the report
path from ``clk`` directly, left the failure unchanged, so the gate was not the cause.
Verilator does not schedule combinational logic after a write made inside a class task, and
the bench's stimulus tasks live in a class (which keeps its compile at about 15 s instead of
21 minutes). The bench now writes request variables, and module-level processes copy them to
the design's inputs. In a reduced bench with ``kandy_report`` alone, 0 of 128 words came out
with the old scheme and all 128 in order with the new one.

Mutant survivors of the first draw and what became of them:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 18
     - one bit of the estimator's fold mux (lane 3, position 2)
     - caught by a new part of ``test=edges``: frames whose power falls a quarter octave a bin
       from each edge, every rank, so every folded reference reaches a report
   * - 13
     - the tracker's clock gate clocked from the inverted ``clk``
     - caught: the interface now states that an idle stream takes a report's first word at edge
       ``t_e + 151``, and the bench checks it (the mutant gives 150)
   * - 8
     - the accumulator's ``request_valid`` reset to 1
     - survives. It causes one accumulator write two edges after reset ends, in the same
       cycle as an initialisation write, which has priority and a full mask, so neither the
       ports nor the macro pins change. No test can see it.
       (This was wrong: the mutant also holds the banks' read enable high throughout
       reset. The bench now judges that no macro is accessed during core reset, and
       catches it; see the record of run r07.)

Not covered here: gate-level simulation, which needs the final netlist.
