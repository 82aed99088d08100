The drop counters in metal alone, release 1.3
=============================================

Release 1.3 makes ``POINTS_DROPPED`` and ``PARITY_DROPS`` count the drops
since the configuration in force took effect and stop at 0xFFFF (review row
I1). The RTL change is ``eco/rtl.patch``, which touches only the two counters
in ``bq_config_sync.sv``. The layout change rewires 48 spare cells of the 1.2
base layers and routes the 98 nets whose pins change, with every other wire of
1.2 held. The specification's Metal-only changes section derives the patch and
its layers. This record gives the runs that settled the patch and its figures.
Unless a row names another run, the figures come from the working build of
commit 6feb275 (``make LAYOUT=eco eco`` and ``signoff run
signoff/captiva_bq_eco.toml`` on it), whose layout the record and release runs
rebuild exactly (``runs/release-1.3.rst``).

The base
--------

The base is the 1.2 layout as ``make`` rebuilds it from this checkout. Three
clean builds of commit 6e50979 (the 1.2 record run and both 1.2 release runs)
gave the same routed DEF and database, whose digests are in
``runs/base-1.2.sha256``. The change's first stage rebuilds the base and stops
unless it has them::

    eco: checking the rebuilt base against runs/base-1.2.sha256
    captiva_bq.def: OK
    captiva_bq.odb: OK

``eco/derive_patch.py`` then derives the patch list again from the rebuilt
netlist and stops unless it equals the committed ``eco/patch.csv``.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - run
     - commit
     - outcome
   * - event gated at the start of the carry chain, after an all-ones tree
     - 888d339
     - 46 spares, 80 nets routed, ``frozen`` passed (``nets_rerouted`` 80).
       Setup at SS -177.4 ps on ``parity_drops[13]`` to ``[15]``: the
       synthesised chain ripples through 15 gates and waited for the
       4-level tree, and the tree's gates in the far groups drove 7 to 9 fF
       of wire each.
   * - fast carry into bit 9 from the positive carry net
     - working tree on b70c24a
     - Setup at SS -19.7 ps on ``points_dropped[4]`` to ``[15]``. The chain
       also carries bit 9's carry inverted (``_018432_``), which still fed
       the upper half from the slow chain.
   * - fast carry for both polarities
     - e17ea40
     - 48 spares, 98 nets routed, 0 route violations. Setup at SS +40.1 ps
       overall and +160.8 ps on the counters' own endpoints. Kept.
   * - patched database read back from the DEF
     - e17ea40
     - Sign-off passed every check but ``record`` (no row yet), but the views
       differed from 1.2's on 541 unchanged pins by up to 21.7 ps, and the
       LEF abstract listed its pins in another order. The database now comes
       from the base database with the patch applied again (2e31077), which
       writes the patched DEF byte for byte; then the abstract is the same
       file and 35 pins move by more than 1 ps.

The patch
---------

The patch changes 212 pins: 158 on spares and 54 on cells of 1.2. Before any
spare was chosen, its gates were counted against the pool within 40 um of the
counters::

    derive_patch: pool within 40 um of the counters: 4 groups (spare_admission_0, spare_apb_0,
      spare_config_0, spare_config_1), 48 two-input gates and 32 inverters (XOR2 and XNOR2 count as inverters)
    derive_patch: the patch needs 37 two-input gates and 11 inverters
    derive_patch: points: patched next state matches on 4096 random states (975 at all ones)
    derive_patch: parity: patched next state matches on 4096 random states (999 at all ones)

The spares, with the net that each drives, its place in um and its distance
from the middle of the 16 bits of the counter that it serves
(``points_dropped`` at 16.9, 171.3; ``parity_drops`` at 15.8, 170.5). The
clear serves both, and its distance is to the nearer. ``eco/patch.csv`` gives
every pin and the reason.

.. list-table::
   :header-rows: 1
   :widths: 26 9 27 16 8 14

   * - spare
     - function
     - output net
     - place
     - um
     - inputs
   * - ``spare_config_0_nand2_1``
     - NAND2
     - ``eco_drop_clear``
     - 10.3, 155.5
     - 15.9
     - negated reset, negated take
   * - ``spare_config_1_inv3_1``
     - INV
     - ``eco_points_clear_n``
     - 18.7, 170.4
     - 2.0
     - clear
   * - ``spare_config_1_inv3_0``
     - INV
     - ``eco_parity_clear_n``
     - 19.2, 169.8
     - 3.5
     - clear
   * - ``spare_config_0_nor2_2``, ``_nor2_1``, ``spare_config_1_aoi22_1``, ``_nor2_3``
     - NOR2
     - ``eco_points_low_0`` to ``_3``
     - 10.0 to 18.9, 153.6 to 169.8
     - 2.5 to 18.8
     - bits 0 to 7, in pairs
   * - ``spare_config_1_nand2_1``, ``spare_config_0_nand2_3``, ``spare_config_0_aoi22_1``, ``spare_config_1_nand2_2``
     - NAND2, NOR2
     - ``eco_points_low_4`` to ``_7``
     - 10.7 to 18.6, 155.2 to 169.8
     - 2.1 to 17.2
     - bit 8 and the pairs
   * - ``spare_apb_0_oai22_1``, ``_nor2_1``, ``_aoi22_0``, ``_nand2_0``, ``_nand2_3``, ``_nor2_0``
     - NOR2, NAND2
     - ``eco_points_high_0`` to ``_5``
     - 14.7 to 15.3, 199.3 to 200.9
     - 28.0 to 29.7
     - bits 9 to 15
   * - ``spare_config_1_oai22_1``
     - OAI22
     - ``eco_points_event_n``
     - 17.1, 168.8
     - 2.5
     - event, low and high halves
   * - ``spare_config_0_inv1_1``
     - INV
     - ``eco_points_event``
     - 9.7, 154.7
     - 18.1
     - gated event
   * - ``spare_config_1_nand2_3``, ``_nor2_1``
     - NAND2, NOR2
     - ``eco_points_halves``, ``_halves_n``
     - 17.7, 170.6 and 170.9
     - 0.9 to 1.0
     - low bits one, high bits not
   * - ``spare_apb_0_oai22_0``, ``_nand2_1``
     - NOR2, NAND2
     - ``eco_points_carry9``, ``_carry9_n``
     - 15.2 to 15.6, 200.3
     - 29.1
     - event and halves
   * - ``spare_admission_0_nor2_2``, ``spare_config_0_nor2_3``, ``spare_config_1_nor2_2``, ``_nor2_0``
     - NOR2
     - ``eco_parity_low_0`` to ``_3``
     - 10.6 to 23.5, 134.2 to 169.8
     - 1.1 to 37.1
     - bits 0 to 7, in pairs
   * - ``spare_config_0_nand2_2``, ``_nand2_0``, ``_aoi22_0``, ``spare_config_1_nand2_0``
     - NAND2, NOR2
     - ``eco_parity_low_4`` to ``_7``
     - 9.7 to 17.8, 153.9 to 169.6
     - 2.2 to 17.5
     - bit 8 and the pairs
   * - ``spare_apb_0_nor2_3``, ``_aoi22_1``, ``_nor2_2``, ``spare_config_0_oai22_1``, ``spare_apb_0_nand2_2``, ``spare_config_0_nor2_0``
     - NOR2, NAND2
     - ``eco_parity_high_0`` to ``_5``
     - 9.2 to 15.8, 153.9 to 200.3
     - 16.7 to 29.9
     - bits 9 to 15
   * - ``spare_config_0_oai22_0``
     - OAI22
     - ``eco_parity_event_n``
     - 10.4, 156.3
     - 15.2
     - event, low and high halves
   * - ``spare_config_0_inv1_0``
     - INV
     - ``eco_parity_event``
     - 10.5, 155.0
     - 16.4
     - gated event
   * - ``spare_config_1_aoi22_0``, ``spare_config_1_oai22_0``
     - NOR2, NAND2
     - ``eco_parity_halves_n``, ``eco_parity_carry9_n``
     - 17.1 to 17.2, 170.6 to 170.9
     - 1.3 to 1.4
     - halves, then event
   * - six XOR2, XNOR2 and INVx1
     - INV
     - ``eco_*_low_2_n``, ``_low_4_n``, ``_low_7_n``, ``_high_5_n``
     - 8.7 to 18.6, 155.2 to 171.7
     - 0.8 to 16.8
     - the other polarity of a tree node

The farthest spare is ``spare_admission_0_nor2_2``, 37.1 um from its counter.
The 54 pins on cells of 1.2 are the 38 negated reset pins and 4 reset pins of
the two counters, 8 event pins at the start of the carry chains and 4 pins
above bit 9 that take the fast carry.

Layers and nets
---------------

98 nets are routed: the 48 new ``eco_*`` nets, 43 signal nets of 1.2 whose
pins change (the counters' register outputs and four inverters after them,
the two event registers' outputs and their inverters, the carries into bit 9
``_018431_``, ``_018432_`` and ``_018532_``, the core reset's copies
``net1054``, ``net1609`` and ``net1612``, and the negated take ``_029490_``)
and 7 tie nets (``spare_admission_0_lo``, ``spare_apb_0_hi``, ``_lo``,
``spare_config_0_hi``, ``_lo``, ``spare_config_1_hi``, ``_lo``). Every other
net keeps its 1.2 entry of the DEF, line for line.

The patch's wire is 1.72 mm: 0.13 mm on M2, 0.45 mm on M3, 0.24 mm on M4,
0.82 mm on M5 and 0.08 mm on M6, with 1,448 vias (V1 422, V2 564, V3 244, V4
170, V5 48). The route ended with 0 violations.

Sign-off's ``frozen`` check against the rebuilt base::

    PASS  frozen       12 of 12 items passed
            pass ports: 0 changes
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass layer/V6: 0 changes
            pass layer/M7: 0 changes
            pass layer/V7: 0 changes
            pass layer/M8: 0 changes
            pass layer/V8: 0 changes
            pass layer/M9: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=98

The merged GDS against 1.2's (``make LAYOUT=eco compare-gds``, 92 s)::

    layer      gds     class   shapes A  shapes B  changed  area um2  result
    Active     11/0    base      281603    281603        0    0.0000  same
    V0         18/0    base     3318991   3318991        0    0.0000  same
    M1         19/0    metal    1054075   1054126        0    0.0000  texts or count
    M2         20/0    metal     800792    801134      479    2.5179  changed
    V1         21/0    metal    2084034   2084085      321    0.1040  changed
    V2         25/0    metal     279866    280036      706    0.2287  changed
    M3         30/0    metal     558352    558847      435    9.0743  changed
    V3         35/0    metal     103260    103419      319    0.1378  changed
    M4         40/0    metal     212476    212975      233    6.8952  changed
    V4         45/0    metal      76113     76268      185    0.1066  changed
    M5         50/0    metal     105177    105517      116   21.2725  changed
    V5         55/0    metal      19456     19496       56    0.0430  changed
    M6         60/0    metal      33366     33426       28    3.3114  changed
    V6         65/0    metal      37452     37452        0    0.0000  same
    M7         70/0    metal      10871     10871        0    0.0000  same
    Changed layers (mask list): M2, V1, V2, M3, V3, M4, V4, M5, V5, M6
    compare_gds: PASS

All 16 base layers are the same (only two shown). M1 gains 51 shapes, each
inside existing M1, so its mask does not change. Both bad inputs fail as they
must: one Active rectangle added fails on Active alone, and a cell moved one
site fails on the 14 base layers that the cell draws.

Timing
------

The patch's own paths are those that end at the 32 counter bits, since its
nets feed nothing else. Their worst slacks, from the endpoint tables of
sign-off's ``slack`` check:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +160.8 ps (``parity_drops[1]`` to ``[8]``)
     - +110.9 ps (``parity_drops[15]`` to itself)
   * - func, FF
     - +539.0 ps
     - +44.2 ps
   * - shift, SS
     - +9,223.8 ps
     - +110.9 ps
   * - shift, FF
     - +9,602.0 ps
     - +44.2 ps

The block as a whole: setup at SS +40.1 ps (1.2: +41.0 ps), hold +15.4 ps at
FF and +41.9 ps at SS in both modes (as in 1.2). The worst setup path is the
same as in 1.2, ``grp_ready`` to ``u_output.grp_data[363]``, with the same
delays. Its input delay counts from the register nearest the mean clock
arrival, which sign-off picks anew on each layout: ``u_output.spare_data[209]``
at 240.5 ps on 1.3 against ``u_admission.u_scoreboard.key[548]`` at 239.5 ps on
1.2, so the port budget starts 1.0 ps later and the slack is 1.0 ps smaller.

Clock pins against 1.2
----------------------

The layout stage runs the clock report with the kit's extraction rules on the
base and on the patched layout, at SS, TT and FF in both modes, and compares
every clock pin (``make LAYOUT=eco eco-layout``, 9 minutes with 4 reports at
a time)::

    compare_clock_pins: SS-func: 9994 pins compared, largest arrival move +0.248 ps at spare_apb_0_flop_0/CLK
      (clk, rise_arrival_ps), largest slew move +0.189 ps at spare_apb_0_flop_0/CLK (clk, rise_slew_ps)
    compare_clock_pins: TT-func: 9994 pins compared, largest arrival move +0.190 ps at spare_apb_0_flop_0/CLK ...
    compare_clock_pins: FF-func: 9994 pins compared, largest arrival move +0.156 ps at spare_apb_0_flop_1/CLK ...
    compare_clock_pins: PASS, 6 corners and modes, 59964 pins compared, largest arrival move +0.248 ps at
      spare_apb_0_flop_0/CLK (clk, rise_arrival_ps), largest slew move +0.189 ps at spare_apb_0_flop_0/CLK
      (clk, rise_slew_ps), tolerance 0.5 ps

The shift mode gives the same figures. The pins that move most are the clock
pins of the spare flops of ``spare_apb_0``, whose neighbouring gates the
patch uses. On sign-off's parasitics (``make LAYOUT=eco clock-report``) the
worst clock pin is still the ``apb_pclk`` root, ``clkbuf_0_apb_pclk/A``, at
67.5 ps at SS (67.4 ps in 1.2), the ``clk`` register mean is 240.0 ps with a
spread of 14.3 ps, and the SRAM leads lie within -4.6 to +5.3 ps of their
targets, as in 1.2.

Testbench
---------

``eco/tb.patch`` (``git apply --stat``)::

     tb/README.rst       |   42 ++++++++++-
     tb/bq_ref_pkg.sv    |   60 ++++++++++++++++
     tb/captiva_bq_tb.sv |  195 ++++++++++++++++++++++++++++++++++++++++++++++-----
     3 files changed, 274 insertions(+), 23 deletions(-)

The hunks, in order:

* README, run list: adds the two runs and the new total time.
* README, run table: describes ``drop_frames`` and ``drop_reset``.
* README, model: the drop counters cover the tiles since the configuration
  took effect and stop at 0xFFFF.
* README, not covered: the wrap of the other three counters, the drop in the
  cycle of taking effect (left to the proof), and ``PARITY_DROPS`` saturated
  once only.
* Model, two hunks: a tile remembers where its points entered the stream.
* Model: a record of the tiles since the configuration took effect, which
  gives ``ERROR`` and the two counters, stopping at 0xFFFF.
* Bench, four hunks: the bench keeps that record in place of its own counts,
  an accepted apply clears the tiles already taken, and each read compares
  against it.
* Bench: the two new runs.
* Bench: a core reset clears the record.
* Bench: the run names.

No existing test, check or assertion is removed. Every existing run passes on
the patched RTL, and the two new runs fail on the 1.2 RTL (``drop_frames``
with 10 mismatches, ``drop_reset`` with 2). Their times:

.. list-table::
   :header-rows: 1

   * - run
     - clk cycles
     - simulator, RTL
     - Verilator, RTL
     - gatesim, routed netlist
   * - ``+test=drop_frames``
     - 334,363
     - 5.6 s
     - 3.7 s
     - 39.5 to 41.1 s a start
   * - ``+test=drop_reset``
     - 229,561
     - 4.8 s
     - 2.8 s
     - 26.3 to 27.9 s a start

All twelve runs take 12.0 s in Verilator on RTL, against the 40 s that
sign-off allows. The proof of the patched ``bq_config_sync``
(``make LAYOUT=eco eco-formal``) passes by k-induction in about 1 s, and fails
on the 1.2 RTL on ``points_take``, ``parity_take``, ``points_limit`` and
``parity_limit`` (``eco-formal-bad-input``).

Open
----

* ``PARITY_DROPS`` is taken to its limit once only, in ``drop_reset``. A
  second storm after an apply would add about 224,000 cycles to
  ``drop_frames`` and pass its watchdog. The proof covers the clear from any
  value.
* The last flop of scan chain 0 is ``points_dropped[14]``, so the patch's load
  on it makes ``clk`` to ``scan_out[0]`` up to 69.4 ps slower at SS in the
  Liberty view. It is timed in scan shift only, with 5 ns.
* The new wires pass the APB input nets in the north-west corner and add up
  to 4.1 fF to them (``net22``), which moves the APB inputs' constraints in
  the views by up to 23.1 ps at SS against a 5 ns budget.
* The clock comparison uses the kit's extraction with coupling counted as
  grounded capacitance, so an aggressor switching against a clock wire is not
  modelled. The halo of 0.1 um keeps new wires off the clock wires' tracks.
