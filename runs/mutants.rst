Surviving mutants
=================

The first whole sign-off runs left two mutants alive, 29 of 30 caught over all
modules and 19 of 20 in control. Both passed the bars, but a survivor gets a
better test, and the design is not changed to remove one.

.. code-block:: text

   survivor 33 (all): rtl/bq_config_sync.sv:286: '!sreq && !sack_sync' stuck at 1, in the logic of u_config.snapshot
   survivor 109 (control): rtl/bq_sequencer.sv:621: 'late_busy[candidate[ctx][1].bank]' stuck at 1, in the logic of u_sequencer.grant_second

Mutant 33 reloads the status snapshot in every cycle, also while it crosses to
``apb_pclk``. The interface description now states the snapshot's age window:
a value read reflects the core at least 3 and at most 16 ``apb_pclk`` cycles
before the edge that completes the transfer. ``+test=apb`` reads
``GROUPS_SENT`` 52 times while groups leave every 10 cycles and holds each
value to the bench's own time-stamped count. On the design the newest group
shown was 5.0 to 5.1 cycles old. On the mutant, 5 to 10 of the 52 reads show a
group under 3 cycles old, and the run fails.

Mutant 109 stops a context from opening its second cell in the cycle of its
first, which only slows the design. A first test timed lone queries of one and
two cells against the throughput model and killed a copy of the mutant that
acted in every context, but sign-off's mutant acts in one context only, and a
lone query always starts in context 0, so it still survived. ``+test=review``
now keeps the lower contexts busy with long single-cell queries on other banks
and tables, so that the probe starts in each context in turn, and times it
from the acceptances of the centroids behind it. Every count must equal the
model's, with no tolerance, because nothing else runs on the probe's tables
and banks.

.. list-table::
   :header-rows: 1

   * - sign-off ``mutants``
     - all
     - control
   * - before (commit afb14b5)
     - 29 of 30, survivor 33
     - 19 of 20, survivor 109
   * - lone-query test only
     - 30 of 30
     - 19 of 20, survivor 109
   * - probe in every context
     - 30 of 30
     - 20 of 20

The probe relies on admission starting a miss in the free context with the
lowest number, which the specification now states. It measures how long the
probe holds its context, not its group's latency, so a change that released
contexts independently of the second table read would blind it. Each context
is probed with one pair of banks only.

Survivors of release 1.5
------------------------

Sign-off's mutant run on the RTL of the 1.2 GHz grade left two survivors in
control, both in logic that was made faster around the SRAMs. Their numbers
are those of that run.

.. code-block:: text

   survivor 100 (control): rtl/bq_sequencer.sv:718: '|(second_on[bank] & ahead_of[ctx])' stuck at 1 in '~(|(second_on[bank] & ahead_of[ctx]))', in the logic of u_sequencer.second_top
   survivor 109 (control): rtl/captiva_bq.sv:381: u_sequencer.bank_clock[2] stuck at 1 in 'mem_owner ? bin_bank_ce[bank] : seq_bank_clock[bank]', in the logic of bank_clock

``make table-contest`` answers survivor 100, which never lets context 1 win
table 1 for its second cell and slows the workload from 5,396 to 5,410
cycles: it fails in 82 cycles of the workload run.

``make gate-duty`` answers survivor 109, which opens bank 2's clock gate in
every grouping cycle: it fails on 1,467 edges of bank 2 outside the gate's
rule in the peak run.

Both bad inputs (``tests/cases/second_grant_bad`` and
``tests/cases/bank_gate_bad``) are copies of the RTL with the mutant written
in, and the bench passes inside both probes' runs on them. The contest probe takes its requests
from the sequencer, so it checks the contest and the bars but not the rules
that form the requests, such as the hold on a newer cell.
