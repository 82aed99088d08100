Clock structure of release 1.1
==============================

Release 1.1 changes the clock structure of the routed block and leaves the
RTL, the floorplan and the grid of release 1.0 (commit c285c0e) as they were.
Every insertion, lead, skew and slew figure below comes from the project's
clock report (``make checks``) on sign-off's extracted parasitics: the late
arrival of the rising edge at the ``clk`` register clock pins, clock gates and
SRAMs left out, and each SRAM's lead against that mean. Sign-off's own
``clock_latency_ns`` is quoted beside it under that name.

The 1.0 figures come from ``make signoff`` on a clean checkout of c285c0e,
rebuilt for this record. It gave SIGNOFF PASS with the release run's figures
to the last digit (setup +16.9 ps, hold +8.4 ps, power 44.148 mW). Its clock
reports were run again with the 1.1 script, which adds the port net and the
SRAM leads, on the 1.0 constraints and sign-off's parasitics of that run. The
1.1 figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit d1104db (SIGNOFF PASS, 28 checks, every own check passed and each bad
input failed as it must, 47 minutes).

Cause
-----

In 1.0 the ``clk`` port net drove the tree's root and all ten SRAM branch
buffers, 11 loads and 46.8 fF, with a 235.7 ps slew at SS. The root started
late, and the register mean came to 308.2 ps at SS. A port path shares that
insertion with its reference register, and each picosecond of it is derated
5% each way without reconvergence credit, which set both port margins. The
clock step had judged the SRAM leads on placement parasitics, which put all
ten branches on the port net and missed 107 ps of insertion, so the SRAMs led
the mean by 71 to 136 ps. No stage repaired setup beyond 5 ps or hold beyond
12 ps, and sign-off found +16.9 ps and +8.4 ps.

.. code-block:: text

   clk: 8997 registers, insertion 298.9 to 319.8 ps, mean 308.2 ps, spread 20.9 ps (1.0, SS)
   clk port net clk: 11 loads, 46.8 fF (pins 24.8 fF, wire 22.0 fF), worst slew 235.7 ps at sram_clock_buffer_u_result0.u_macro/A

Changes
-------

The specification (Clock tree, Timing margins) derives each value.

1. The port net drives the tree's root alone. Once the SRAM branches are off
   it, the tree builder places the root, a ``BUFx24``, beside the pin, and the
   clock step fails if the port net has any other load.
2. Each SRAM clock gate moves to the row point nearest its macro's clock pin,
   and hangs behind a branch buffer of its own. The branches hang on two
   ``BUFx16f`` trunks, north and south, that tap the root's net where it
   passes nearest their groups, so the register tree carries no SRAM load
   and no net takes all ten.
3. Each SRAM has its own lead, from its read and write setup and its write
   hold at FF (``flow/sram_leads.csv``). The flow sets it in steps: branch
   size, a ``BUFx2`` pad, and a tap on the root's net for a branch that is
   late on the strongest size. It sets the leads on placement parasitics, on
   the global routes, and on the extracted layout in up to eight ECO rounds.
4. Both modes limit clock path slew to 75 ps, twice the 37.5 ps that the
   tree's leaves aim at. The SRAM clock gates are ``ICGx8DC``.
5. The ``apb_pclk`` delay chain follows the new core mean: six ``BUFx2`` in place of seven.
6. Setup repair aims at 30, 27 and 25.5 ps (clock step, global routes, ECO),
   hold repair at 16, 15 and 15.5 ps, and the clock step gives slack beyond
   its setup margin back as power.
7. Every squarer full adder sum with two or more loads is split, 108 in the
   four lanes.

Before and after
----------------

Per corner, from the clock report in the functional mode (the shift mode
reads the same tree to the tenth of a picosecond) and from sign-off's figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, 1.0 / 1.1
     - SS
     - TT
     - FF
   * - ``clk`` register mean insertion, ps
     - 308.2 / 251.9
     - 226.4 / 191.4
     - 185.2 / 157.8
   * - insertion range, ps
     - 298.9 to 319.8 / 245.7 to 259.1
     - 218.9 to 234.8 / 186.3 to 197.6
     - 178.4 to 191.8 / 152.8 to 164.8
   * - spread, ps
     - 20.9 / 13.3
     - 15.9 / 11.3
     - 13.4 / 11.9
   * - sign-off mean arrival of ``clk``, ps
     - 281.2 / 233.1
     - 207.5 / 177.5
     - 170.3 / 146.7
   * - ``apb_pclk`` register mean insertion, ps
     - 288.1 / 265.5
     - 199.1 / 184.4
     - 148.7 / 138.3
   * - ``clk`` port net: loads, fF, slew ps
     - 11, 46.8, 235.7 / 1, 6.6, 35.3
     - 11, 48.8, 185.7 / 1, 6.7, 24.1
     - 11, 51.9, 167.3 / 1, 7.0, 18.4
   * - worst clock tree pin slew, ps (limit 75 in 1.1)
     - 235.7 / 72.7
     - 185.7 / 63.2
     - 167.3 / 58.5

Sign-off's ``clock_latency_ns``, the later of the two clocks' mean arrivals,
reads 281.2 ps on 1.0 (``clk``) and 247.1 ps on 1.1 (``apb_pclk``). Its clock
skew reads 22.5 and 21.3 ps, and its port skew 4.6 and 6.2 ps (limit 47 ps).
The worst clock pin in 1.1 is ``u_result1``'s macro clock pin, behind the
36 um wire from its gate, at every corner.

.. code-block:: text

   clk: 8997 registers, insertion 245.7 to 259.1 ps, mean 251.9 ps, spread 13.3 ps (1.1, SS)
   clk port net clk: 1 load, 6.6 fF (pins 2.3 fF, wire 4.3 fF), worst slew 35.3 ps at clkbuf_0_clk/A
   10124 clock tree pins, worst slew 72.7 ps at u_result1.u_macro/clk

SRAM leads at SS, ps, against the register mean of each layout. The 1.0
column is against the 1.1 targets, which did not exist then.

.. list-table::
   :header-rows: 1

   * - SRAM
     - target
     - 1.0 lead
     - 1.1 lead
     - 1.1 less target
   * - bank 0
     - 50
     - 83.9
     - 45.8
     - -4.2
   * - bank 1
     - 60
     - 87.2
     - 58.1
     - -1.9
   * - bank 2
     - 75
     - 136.3
     - 75.3
     - +0.3
   * - bank 3
     - 55
     - 98.8
     - 53.3
     - -1.7
   * - result 0
     - 70
     - 71.1
     - 67.8
     - -2.2
   * - result 1
     - 55
     - 96.8
     - 51.4
     - -3.6
   * - table 0
     - 75
     - 76.9
     - 76.0
     - +1.0
   * - table 1
     - 80
     - 80.4
     - 75.1
     - -4.9
   * - table 2
     - 85
     - 133.8
     - 86.3
     - +1.3
   * - table 3
     - 90
     - 110.2
     - 98.2
     - +8.2

Timing, from sign-off, and the worst-path reports of each layout on sign-off's
parasitics (``closure-1.1.rst`` for 1.1):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.0
     - 1.1
   * - setup at SS, func / shift, ps
     - +16.9 / +4,021.0
     - +42.8 / +4,010.0
   * - hold at FF, func and shift, ps
     - +8.4
     - +17.9
   * - hold at SS, func / shift, ps
     - +29.3 / +29.3
     - +44.5 / +35.2
   * - setup endpoints under +25 ps at SS
     - 23, all ``grp_ready`` to ``u_output`` (worst +16.2)
     - none (worst +43.2, ``grp_ready`` to ``u_output``)
   * - hold endpoints under +14 ps at FF
     - 69 in 18 classes (worst +8.4, ``apb_pwdata`` to ``u_apb``)
     - none (worst +17.9, scan shift inside ``u_sequencer``)
   * - lane squarer to ``square_e4``, worst setup, ps
     - +21.0 (hand-off parasitics)
     - +44.5
   * - hold buffers
     - 867
     - 2,077
   * - other repair buffers and inverters
     - 2,580
     - 2,459
   * - SLVT share
     - 0.8%
     - 0.9%
   * - clock network power at peak, SS (sign-off ``clock_power_mw``)
     - 4.02 mW
     - 4.05 mW
   * - total power at peak, SS (sign-off ``power_mw``)
     - 44.15 mW
     - 44.25 mW

The ``grp_ready`` class needed both targets at once: in 1.1 its setup is
+43.2 ps and its hold at FF lies above +17.9 ps, the worst hold of the block,
so the budget needs no trade between the two.

Attempts
--------

Each attempt was judged at global route and after the ECO on the flow's own
extraction, and the last three also by sign-off's ``slack`` and ``power``
checks on their layouts. They ran on the flow in progress after commit
b8dbd58.

1. Branches on the register tree's own early nets, the root's net and the
   first level, at most three and then five to a net. Each branch buffer on
   the trunk of the register tree moved the register mean by 3 to 6 ps on
   placement parasitics (240 to 270 ps in all), and the far branches still
   came late. The first routed trial read a mean of 241.6 ps and a spread of
   13.3 ps, setup +38.4 ps and hold +19.8 ps on the flow's extraction, and
   three clock pins over 75 ps, 133.3 ps worst at ``u_result0``'s gate, where
   an unplaced pad left a long wire.
2. Two SRAM trunks on the root's net, branch buffers beside them, repeaters
   on branches over 100 um. The mean came to 236.0 ps with a spread of
   12.3 ps and one pin over the limit, ``u_result1``'s macro pin at 79.3 ps.
   Its gate stood 82 um from the pin, where legalising had put it. The leads
   ranged from -48.7 to +15.7 ps of their targets: the far macros stayed late
   even on the strongest branch, and each pad (32 ps) swung a lead from one
   side of its target to the other.
3. Gates moved to the row point nearest their pins before the tree, a late
   branch allowed to tap the root's net, and the leads set again in rounds
   on the extracted layout. ``u_result0`` still ended 21.8 ps late against
   its 85 ps target, which the first derivation set for 30 ps of write hold
   at FF. The specification now keeps 20 ps of write hold, 6 ps above the
   target, which gives 70 ps. Sign-off on the next layout read setup
   +47.0 ps and hold +18.6 ps, with 44.256 mW at peak, 4.056 mW of it in the
   clock network, over both power targets.
4. Power: slack beyond the clock step's setup margin given back as power,
   ``BUFx2`` pads and hold margins of 16 and 15 ps in place of 20 and 17.
   Sign-off read 44.209 mW and 4.044 mW, with setup +40.9 ps and hold
   +17.8 ps. Pads still went in and out between rounds.
5. Pads only where the branch sizes cannot cover the error, a root tap on a
   middle size, and up to eight ECO rounds: every lead ended within 12.5 ps
   of its target on the flow's extraction. Sign-off's parasitics put the far
   end of the root's net at 81 ps on the layout of attempt 4, so the root
   became a ``BUFx24``, which is the flow of this release.


What stays open or unchecked
----------------------------

- The clock network power at peak reads 4.05 mW against 1.0's 4.02 mW, and
  the total 44.25 mW against 44.15 mW, so both power targets are missed by
  0.04 mW and 0.10 mW. Three attempts aimed at power (branch sizes capped
  at ``BUFx16f``, slack given back as power with ``BUFx2`` pads and lower
  hold margins, branch sizes down to ``BUFx2`` in place of pads) reached at
  best 4.02 mW and 44.17 mW, on the layout of attempt 5, whose ``BUFx16f``
  root left the root's net near the slew limit. The register tree and its
  root draw 3.84 mW against 3.81 mW in 1.0, the ``BUFx24`` root included.
  The SRAM clock path (trunks, branch buffers, a repeater and pads) draws
  0.11 mW, as 1.0's ten branch buffers did, and the ten ``ICGx8DC`` gates
  draw about 0.02 mW more than 1.0's ``ICGx4``. Outside the clock network,
  1,210 more hold buffers and the 108 adder split buffers add 0.05 mW of
  combinational power. Each of these serves a target that 1.1 meets.
- The leads are judged at SS only. At TT and FF every SRAM's lead is shorter
  than at SS by the ratio of the corners' delays, as the derivation assumes.
- The leads are set on the flow's extraction, which uses the kit's rules as
  sign-off does. On this layout the two agree within 1 ps on every lead.
- The equal-setup leads of the 1.1 layout no longer match the derived ones,
  because repair at the higher margins reshaped the SRAM paths. Every read and
  write setup keeps 67 ps or more, so the balance binds nothing now.
- The worst VSS drop at peak moved to the clock root at the north edge,
  1.55% against 1.14% in 1.0, within the 2.4% limit (``doc/grid.rst``).
- Every SRAM figure rests on typical-only views and is an estimate.
