First whole sign-off
====================

``signoff run signoff/captiva_bq.toml`` ran on the layout that ``make
signoff-files`` built at commit 6fb6e7f (both modes, SS, TT and FF, 25
minutes). The verdict was SIGNOFF FAIL: 26 checks passed, crossings and
record failed, goals stayed open, and frozen, antenna, rebuilt, levels and
faults had nothing to judge.

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 265 s
           fail synchroniser/u_config.req: u_config.take_state[1] to
           u_config.u_ack_sync.stage1_q: stage 1 of 2 (u_config.u_ack_sync.stage1_q)
           must feed one flip-flop of its own clock and nothing else, and feeds
           scan_lockup_latch, u_config.u_ack_sync.stage2_q
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_workload_cycles: 5396 (at most 5120)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for captiva_bq

The crossing failure came from the scan stitch. The apb_pclk flops sit at the
head of chain 0, followed by the lockup latch, and the last of them was the
first stage of the acknowledge synchroniser, so that stage fed the latch as
well as its second stage. The stitch already kept synchronisers off each
chain's end but not off the end of the APB flops. Commit 980049d moves a plain
flop to the end of the APB flops. The record check needs a run with
``--record``, which the next run makes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +23.7 / +109.2 / +153.7 ps
   * - hold slack, SS / TT / FF
     - +23.5 / +13.0 / +6.6 ps
   * - clock latency and skew at SS
     - 249.5 ps, 14.7 ps
   * - port skew
     - 6.8 ps
   * - clock-pin slew at TT
     - 28.1 ps
   * - power, workload at SS
     - 44.5 mW (SRAMs 28.2, clock 4.1, leakage 0.2)
   * - static drop at the workload
     - 1.09% (6.9 mV)
   * - router violations, DRC markers beyond stock
     - 0, 0
   * - utilisation
     - 56.1%
   * - coverage
     - 99.8% of lines, 99.6% of branches
   * - mutants
     - 96.7% of 30, 95.0% of 20 in control logic

The project's own checks ran on the same layout (``make checks``): the
four-state reset check passed on the RTL and on the routed netlist, the scan
shift flushed every chain (8 chains of 1,162 to 1,163 flops, inverting), the
clock report passed at SS, TT and FF in both modes (the SDC sets no clock-path
slew limit; the worst tree slew is 116.3 ps at SS, at the clock gate of
u_result1), the drop at 1.25 times full duty was 1.41% (VDD) and 1.27% (VSS)
against 3%, and SLVT was 1.0% of instances.
