Power census and recovery, release 1.4
======================================

Release 1.4 recovers the power that the block still spends above its own
targets: 44.36 mW at peak against 44.1 mW, and 4.09 mW in sign-off's clock
network against 4.02 mW, both at SS on the peak run. Before any lever is
built, this record splits the peak power of the current layout by class and
sets the sustained workload beside it, so that each lever can be sized from
it. The levers built from it, each measured alone, and the census of the 1.4
layout follow.

The layout is the release 1.2 base rebuilt from the RTL. Its routed DEF has
the digest that ``runs/base-1.2.sha256`` holds. The 1.3 change differs from it
by 0.01 mW at peak, because its patched spare gates switch only with drop
events, which the peak run has none of. Sign-off's power group ran on this
layout alone, ``signoff run signoff/captiva_bq.toml --only power``, and gave
the figure of the release runs::

    PASS  power        4 of 4 items passed, 420 s
    figures: power_mw=44.355

Running the census
------------------

Once sign-off's power group has run on the layout, you run
``make power-census``. It reads sign-off's output of the layout
(``build/signoff/captiva_bq``, or ``CENSUS_SIGNOFF``), runs the hold buffer
census of both modes (``closure-hold-census-func`` and ``-shift``) and writes
``build/power_census/census.rst`` and ``census.json``. It took 14 to 15
minutes on 4 threads: about 4 for each of the three timer runs, about 40
seconds for the two gate-level runs of each bench test, and one for the hold
census. The census fails when an input or a section of sign-off's report is
missing, when its own timing of the layout misses sign-off's total by more
than 0.1%, when the netlist and sign-off's table hold other instances, when
an instance stays unclassified, when the classes do not sum to the total,
when a bench run on the netlist fails or its peak window is not sign-off's,
and when the simulated peak misses sign-off's by more than 0.5%.
``make power-census-bad-input`` runs it on sign-off's output with the power
table cut short at half its lines, where it must fail on the agreement
(``tests/cases/power_census_bad``)::

    cut_table: kept 66597 of 133195 instances, dropped 15.286 mW, in build/power_census/bad_input/signoff
    power_census: FAIL, agreement: the timer's 16.355099 mW differs from the sum of sign-off's instance table (1.069020 mW) by +1429.915%, more than 0.1%
    power-census-bad-input: the census failed on the agreement with sign-off, as it must

How the power is split
----------------------

Each class holds the dynamic power of its cells (internal and switching), and
the leakage of every cell is a class of its own, by threshold flavour (cell
suffix ``_R``, ``_L`` or ``_SL``). The classes sum to sign-off's total.

SRAMs
    Sign-off adds ``[power] macro_mw`` of the locked limits to each macro,
    28.000 mW for the ten, unscaled (scale 1.0000). The macros' own lines in
    sign-off's table hold only the switching of their read data nets,
    0.165 mW at peak. The census reads the SRAM views with their read arcs
    made combinational, as sign-off's power run does, because the timer
    otherwise drops the activity annotated on the read data and those nets
    would switch nothing.

Clock network
    The census traces the ``clk`` and ``apb_pclk`` nets from their ports
    through buffers, inverters and clock gates in the routed netlist, and
    fails on any other load of a clock net. It reaches 310 cells, 9,362
    register clock pins and 10 SRAM clock pins, and every cell that the flow
    named as a clock cell lies on it. The cells' roles come from the
    structure: the cells on each port's single-load chain (the ``apb_pclk``
    delay chain), the first cell that branches (the root), cells whose loads
    are SRAMs alone (trunks when they feed several, branches otherwise), the
    gates, and the register tree. Together the cells draw 4.0887 mW in
    sign-off's table, exactly its ``clock_power_mw``.

Register clock pins and register data
    Sign-off gives one internal power for each register. The census times the
    layout again with OpenSTA on sign-off's SS parasitics and activity, then
    holds every register pin but the clock still, each at its own duty, and
    takes each register's power again. That is its clock pin part, and the
    rest of its dynamic power is its data part.

Logic by unit
    Cells are flat, so each logic cell goes to the unit of the registers in
    its fan-out cone through logic, or, where that cone reaches no register
    (paths to SRAM inputs and output ports), in its fan-in cone. A cell whose
    cone holds registers of several units is split evenly among them. Of
    44,750 logic cells, 41,614 took the fan-out rule, 2,273 the fan-in rule,
    and 863 reach no register either way (tie cells, unused spare cells and
    17 buffers on constant nets, most of them driving the upper bits of
    ``apb_prdata``).

Hold buffers
    The buffers named ``hold*`` are sorted by the census of
    ``make closure-report`` (``scripts/hold_census.tcl`` in both modes): 513
    serve functional paths only, 1,242 scan shift paths only, one both, and
    15 reach D pins whose hold only the shift mode times.

Workload
    Sign-off's power takes only the peak run. The census runs the bench on
    the routed netlist in the simulator, first whole for its verdict and
    window, then again up to the window's end with the toggles of every net
    of the block counted from the window's start (``+test=workload``: the
    grouping window, ``+test=peak``: the peak window). Each net's counts go
    to every pin on it, and OpenSTA reads them with ``read_saif`` on
    sign-off's SS parasitics, with no clock defined, as sign-off's activity
    is read. The peak run done the same way checks the path. Both sign-off's
    run and the census's use the testbench of this checkout, which holds the
    1.3 counter runs. The peak and workload runs drop no point, so their
    traffic and verdict on the 1.2 netlist are those of the 1.2 bench.

The timer's total on sign-off's activity, and the peak run through the
simulator::

    power_census: agreement: timer 16.355099 mW against the sum of sign-off's instance table 16.355099 mW, +0.0000% (limit 0.1%)
    power_census: agreement: timer 16.355099 mW against sign-off's power_mw less the specified SRAM power 16.355098 mW, +0.0000% (limit 0.1%)
    power_census: clock network cells draw 4.0887 mW in sign-off's table; sign-off's clock_power_mw is 4.0887 mW
    power_census: activity path: the simulated peak gives 16.3303 mW in the cells, sign-off 16.3551 mW, -0.151% (limit 0.5%)

Census at peak and in the workload
----------------------------------

Power at SS in mW. The first column is sign-off's own run and sums to its
44.355 mW. The other two come from the bench runs on the routed netlist, so
the workload compares with the simulated peak. The SRAMs stand at their
specified power in all three, which makes every total an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - class
     - peak, sign-off
     - peak, simulated
     - workload, simulated
     - lever
   * - SRAMs at their specified power
     - 28.000
     - 28.000
     - 28.000
     - none in the block
   * - SRAM read data nets
     - 0.165
     - 0.164
     - 0.199
     - none
   * - clock root buffers (2)
     - 0.023
     - 0.023
     - 0.023
     - none
   * - ``apb_pclk`` delay chain (5)
     - 0.001
     - 0.001
     - 0.001
     - none
   * - register tree buffers (271)
     - 3.845
     - 3.845
     - 3.850
     - clock gates
   * - SRAM trunks (2), branches, pads and repeater (16)
     - 0.104
     - 0.104
     - 0.104
     - none
   * - clock gates of lanes (4) and SRAMs (10)
     - 0.104
     - 0.104
     - 0.104
     - none
   * - register clock pins (9,362)
     - 8.960
     - 8.875
     - 8.865
     - clock gates
   * - register data
     - 0.637
     - 0.644
     - 0.703
     - none
   * - logic, ``u_sequencer``
     - 0.875
     - 0.875
     - 0.948
     - none
   * - logic, lanes
     - 0.664
     - 0.720
     - 0.689
     - none
   * - logic, ``u_collector``
     - 0.316
     - 0.316
     - 0.441
     - none
   * - logic, ``u_binning``
     - 0.160
     - 0.160
     - 0.159
     - clock gates (feedback multiplexers)
   * - logic, ``u_output``
     - 0.098
     - 0.096
     - 0.170
     - none
   * - logic, ``u_result``, ``u_admission``, ``u_config`` and the rest
     - 0.085
     - 0.086
     - 0.126
     - none
   * - hold buffers, functional
     - 0.003
     - 0.005
     - 0.007
     - none
   * - hold buffers, scan shift only (1,242)
     - 0.050
     - 0.050
     - 0.057
     - scan order
   * - tie cells and unused spare cells
     - 0.000
     - 0.000
     - 0.000
     - none
   * - leakage, RVT
     - 0.075
     - 0.075
     - 0.074
     - none
   * - leakage, LVT
     - 0.151
     - 0.151
     - 0.147
     - RVT swap on data paths
   * - leakage, SLVT
     - 0.039
     - 0.039
     - 0.035
     - RVT swap on data paths
   * - total
     - 44.355
     - 44.330
     - 44.702
     -

The clock network draws 13.04 mW at peak, 4.09 mW in its own cells and
8.96 mW in the registers' clock pins, so it is the largest share of the
block's own power. The data paths draw 2.9 mW, register data and logic
together. Leakage is 0.265 mW, 0.6% of the total.

The workload draws 0.37 mW more than the simulated peak (16.70 against
16.33 mW in the cells). It sends 512 groups in 5,396 cycles where the peak run
sends 256 in 4,553, so the collector, output and sequencer logic and the SRAM
read data switch more, while lane and bank duty are lower (72.3% and 36.1%
against 75.9% and 38.0%).

Levers
------

The census sizes three levers. Each figure is the most that the lever can
return at peak, before the cost of the lever itself.

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - lever
     - what the census counts
     - peak, at most (mW)
     - workload, at most (mW)
   * - clock gates on the binning registers
     - 712 ``u_binning`` registers whose outputs never toggle at peak, clock pins and share of leaf buffers
     - 0.985
     - 0.985
   * - clock gates on the configuration and status registers
     - 692 ``u_config`` and ``u_apb`` registers, of which 71 are status counters (``tiles_done``, ``groups_sent``, ``replays`` and the drop counters)
     - 0.615
     - 0.615
   * - clock gates on every register that never toggles
     - 4,577 registers at peak, 4,742 in the workload (4,929 and 6.430 mW in the simulated peak, whose registers that are never written stay unknown)
     - 6.033
     - 6.150
   * - RVT in place of LVT and SLVT on data paths
     - 12,056 LVT and SLVT cells of registers and logic, each at its RVT twin's leakage from the kit's SS Liberty
     - 0.150
     - 0.150
   * - scan chains ordered by clock arrival
     - the 1,242 scan shift hold buffers, dynamic and leakage
     - 0.051
     - 0.059

Clock gating is the lever that can meet both targets. Binning and
configuration together return at most 1.60 mW, six times the 0.26 mW that the
total needs. Of it, 0.41 mW is the leaf buffers' share, which counts toward
sign-off's clock group only when the tree builder puts the gated registers on
leaves of their own behind their gate. That share alone is six times the
0.07 mW that the clock target needs. Each gate then costs its own clock pin
power (an ``ICGx8DC`` of the lanes draws 11 uW at peak, a gate of the
``ICGx1`` size less) and its enable logic, and every enable must include its
domain's synchronous reset. The largest registers that never toggle at peak
are data registers behind load enables (``u_collector.packed_index``, 824
bits, 1.14 mW; ``u_result.refs`` and ``queue``; the scoreboard keys,
0.60 mW). They also stay still in the workload, so gating them by their own
load enables is the larger lever, though their enables are high in runs that
fill the groups and the scoreboard.

Leakage recovery cannot reach the targets alone. The whole block leaks
0.265 mW at SS, and moving every LVT and SLVT cell of the data paths to RVT
would return 0.150 mW, close to the 0.17 mW bound that release 1.0's 0.2 mW
gave. Only cells whose slack stays beyond the repair margin move, so the real
figure is a part of that. The clock network's 0.0117 mW of LVT leakage keeps
its flavour, as do the spares and ties (0.0076 mW).

Scan order returns at most 0.051 mW at peak: the 1,242 shift-only hold
buffers switch with the flops that drive them, but they are small ``BUFx2``
and ``BUFx4`` cells, and the net that feeds the first buffer of each string
counts with its flop. A reorder will remove some of them, not all.

The savings to expect follow from these bounds. Gates on the binning and
configuration registers return at least their clock pins' 1.18 mW, since the
pins stop even where a leaf buffer stays shared, less the gates' own power.
The RVT swap returns the part of 0.150 mW that sits in cells with slack to
spare, which the census does not judge. Scan order returns a part of
0.051 mW.

Attempts
--------

Each lever was built from the census and measured alone on the 1.3 RTL and
the flow of this release, then all three together. Every figure below is
sign-off's own (``signoff run signoff/captiva_bq.toml --only
timing,power,clocks``, or ``--only power`` where the timing columns are
empty) on a full build to the routed layout, at SS on the peak run. The
``clk`` latency is sign-off's mean arrival of ``clk`` at its registers at SS.

.. list-table::
   :header-rows: 1
   :widths: 30 10 9 9 9 9 8 8 8

   * - layout
     - peak (mW)
     - clock (mW)
     - registers (mW)
     - logic (mW)
     - leakage (mW)
     - setup (ps)
     - hold FF (ps)
     - ``clk`` SS (ps)
   * - release 1.3 (1.2 base layers)
     - 44.355
     - 4.089
     - 9.656
     - 2.445
     - 0.265
     - +40.1
     - +15.4
     - 221.3
   * - 1.3 RTL, 1.4 flow without levers (commit b4e42f3)
     - 44.385
     - 4.136
     - 9.611
     - 2.471
     - 0.265
     - +41.1
     - +14.8
     - 235.9
   * - scan order alone (1.3 RTL, commit 3e86006's flow)
     - 44.385
     - 4.144
     - 9.606
     - 2.469
     - 0.263
     - +32.6
     - +16.1
     -
   * - leakage recovery alone (1.3 RTL)
     - 44.234
     - 4.141
     -
     -
     - 0.200
     - +32.1
     - +16.2
     - 224.2
   * - clock gating alone (RTL of commit d3be25a, placement order)
     - 40.239
     - 3.028
     - 6.540
     - 2.504
     - 0.280
     -
     -
     -
   * - clock gating and scan order (commit d3be25a)
     - 40.317
     - 3.111
     - 6.525
     - 2.506
     - 0.291
     - +45.0
     - +15.2
     - 226.8
   * - all three (commit ddf969b, the 1.4 flow)
     - 40.066
     - 3.079
     - 6.459
     - 2.357
     - 0.208
     - +34.1
     - +15.3
     - 233.4

Clock gating is the lever that meets both targets, alone and by far: 4.1 mW
at peak and 1.1 mW in the clock network. It gates 3,263 of the 9,302 scan
flops in seven groups (``doc/plan.rst``, Clock gating), four more than the
census sized, because the output queue, the scoreboard's keys and the
output's spare entry load only on rare events too. The gated leaf buffers
stop with their registers, so the clock network falls below its target with
seven gates of its own added to it.

Leakage recovery returns 0.065 mW at SS on the 1.3 RTL and 0.083 mW with the
gates, about half of the 0.150 mW that moving every data cell would give.
Cells on the paths that repair shortened keep their LVT, and the clock step's
repair takes part of the placement step's saving back, so every stage runs
the step. It costs setup margin: the worst path sits at the stage margins
(+30 ps at the clock step, +27 ps at global route, +28 ps at the ECO) where
the flow without it left 10 ps more.

Scan order changes the power by nothing that sign-off resolves (0.002 mW
less logic on the 1.3 RTL). It removes 1,018 of the 1,812 hold buffers of
that layout and 1,041 of the 1,306 that serve shift alone, but those switch
only when their flops do, and 0.05 mW was the most they drew. Its gain is in
area, hold margin and wire (``runs/closure-1.4.rst``).

The ``clk`` latency moves by up to 15 ps from one layout to the next, with the
levers and without them, because the tree builder's buffer mix follows the
placement (273 buffers in the 1.2 tree, 337 in the 1.4 tree, mostly
``BUFx12f`` in both). On the 1.4 layout it lands 12.1 ps above 1.3's at SS
and within 10 ps at TT and FF, so the SS figure misses its target by 2.1 ps
(below).

Census of the 1.4 layout
------------------------

``make power-census CENSUS_SIGNOFF=build/sig-final`` on the 1.4 layout (the
flow of commit ddf969b, whose sign-off run gave the last row of the table
above) split its 40.066 mW the same way. The timer agreed with sign-off
exactly, and the peak run through the simulator came within 0.18%::

    power_census: agreement: timer 12.066368 mW against the sum of sign-off's instance table 12.066368 mW, +0.0000% (limit 0.1%)
    power_census: clock network: 389 cells (23 branch, 6 port chain, 11 register gate, 335 register tree, 2 root, 10 sram gate, 2 trunk), 9361 register and 10 SRAM clock pins; 0 traced cells without a clock cell name
    power_census: clock network cells draw 3.0790 mW in sign-off's table; sign-off's clock_power_mw is 3.0790 mW
    power_census: activity path: the simulated peak gives 12.0444 mW in the cells, sign-off 12.0664 mW, -0.182% (limit 0.5%)

Before and after, in mW at SS. The 1.3 columns are the census above (the 1.2
base layers, within 0.01 mW of 1.3 at peak). Peak is sign-off's run, and the
workload comes from the bench on the routed netlist. Each class holds dynamic
power, and leakage is split by flavour alone, so the clock classes here sum
to 0.02 mW under sign-off's clock group, which counts its cells' leakage too.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - class
     - 1.3, peak
     - 1.4, peak
     - 1.3, workload
     - 1.4, workload
   * - SRAMs at their specified power
     - 28.000
     - 28.000
     - 28.000
     - 28.000
   * - SRAM read data nets
     - 0.165
     - 0.172
     - 0.199
     - 0.212
   * - clock root and ``apb_pclk`` delay chain
     - 0.024
     - 0.023
     - 0.024
     - 0.023
   * - clock register tree buffers
     - 3.845
     - 2.818
     - 3.850
     - 2.862
   * - clock SRAM trunks, branches, pads and repeater
     - 0.104
     - 0.105
     - 0.104
     - 0.105
   * - clock gates of the lanes and register groups
     - 0.043
     - 0.052
     - 0.043
     - 0.055
   * - clock gates of the SRAMs
     - 0.061
     - 0.061
     - 0.061
     - 0.061
   * - register clock pins
     - 8.960
     - 5.781
     - 8.865
     - 5.777
   * - register data
     - 0.637
     - 0.631
     - 0.703
     - 0.701
   * - logic, ``u_sequencer``
     - 0.875
     - 0.918
     - 0.948
     - 0.987
   * - logic, ``g_lane[*]``
     - 0.664
     - 0.648
     - 0.689
     - 0.672
   * - logic, ``u_collector``
     - 0.316
     - 0.328
     - 0.441
     - 0.447
   * - logic, ``u_binning``
     - 0.160
     - 0.159
     - 0.159
     - 0.158
   * - logic, ``u_output``
     - 0.098
     - 0.066
     - 0.170
     - 0.115
   * - logic, ``u_result``
     - 0.035
     - 0.033
     - 0.055
     - 0.052
   * - logic, ``u_admission``
     - 0.030
     - 0.030
     - 0.051
     - 0.049
   * - logic, ``u_config``
     - 0.020
     - 0.021
     - 0.020
     - 0.021
   * - logic, other units
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - hold buffers, functional
     - 0.003
     - 0.002
     - 0.007
     - 0.006
   * - hold buffers, scan shift only
     - 0.050
     - 0.011
     - 0.057
     - 0.016
   * - leakage, RVT
     - 0.075
     - 0.085
     - 0.074
     - 0.084
   * - leakage, LVT
     - 0.151
     - 0.095
     - 0.147
     - 0.091
   * - leakage, SLVT
     - 0.039
     - 0.028
     - 0.035
     - 0.025
   * - **total**
     - **44.355**
     - **40.066**
     - **44.702**
     - **40.520**

The register clock pins fall by 3.18 mW and the register tree by 1.03 mW,
because the gated groups' pins and their own leaf buffers stop while the
gates are closed. The eleven gates that the census counts as register gates
(the four lanes' and seven groups') draw 0.052 mW, 0.009 mW more than the
lanes' alone. The shift-only hold buffers fall from 1,242 to 361 and draw
0.011 mW (0.050 in 1.3). LVT leakage falls by 0.056 mW and SLVT by
0.011 mW, while RVT leakage rises by 0.010 mW with the cells that moved
there. The workload draws 0.48 mW more than the peak run in the cells (0.37
in 1.3).

What the census cannot split
----------------------------

- The SRAMs are a fixed 28 mW from the specification at one access per cycle
  in every run, so the census cannot split SRAM power by reads, writes or
  idle cycles, and the workload's lower bank duty does not show in it.
- A register's clock pin part is taken with all its other pins still. Energy
  that needs both, such as the clock-to-output energy of an output that
  switches, falls into the data part.
- The switching power of a net counts with the cell that drives it, so the
  leaf clock nets, with the flops' clock pin capacitance, count with the leaf
  buffers, the SRAM clock pins' load with the SRAM gates, and a hold buffer's
  input net with the flop that drives it.
- Logic that serves several units, such as the reset and scan enable trees,
  is split evenly among them (0.185 mW at peak, 0.197 mW in the workload).
  The leaf buffers' share of a register counts loads, not capacitance.
- Both sign-off's activity and the census's come from runs without cell
  delays, so glitch power, which the lanes' carry-save adders would have, is
  in neither.
- The census's runs are four-state. In the peak window 1,955 nets stay
  unknown throughout (registers that the run never writes) and 31,445 for
  part of it, most for under a tenth of the window. Unknown time counts as
  half high, as a random start state would give on average, and toggles to
  or from an unknown value are lost. Counted as low, the unknown time put
  the simulated peak 0.64% under sign-off's; counted half high, it is 0.15%
  under, 0.085 mW of it in the register clock pins. Sign-off's run starts
  from random values instead.
- A register counts as never toggling when its outputs hold still through
  the window, also when it is loaded with the value it holds, so the gating
  bounds are the most that gates could return.

Not run: the census of the 1.3 layout itself (0.01 mW from the 1.2 base at
peak) and any corner other than SS. Every power figure here rests on the
SRAMs' specified power and typical-only views, so every figure is an estimate.
