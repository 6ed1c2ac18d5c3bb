==============================================================
RTL run 2: overlapping cells beyond the reach of the wait
==============================================================

1. Fault
========

Release 1.2 served two cells of different primary sequences in turn only when their blocks ended within PEAK_HOLD + 4 samples of each other, the distance that the admission wait can bridge. With cells 599 (N_ID2 2, -2.5 dB) and 400 (N_ID2 1, 0 dB) alone on air, 400's block ending 34 samples after 599's in every burst, BURST_PERIOD 1,948, THRESHOLD 1,628 and PEAK_HOLD 8, cell 599 was admitted in all four bursts and 400's candidate was dropped with reason 0 in every burst (first drop report 0x31CA70C3D0000000). The same held at every distance from 18 to 398 samples, whichever cell ended first and whichever was stronger.

The earlier candidate reaches the queue PEAK_HOLD + 5 samples after its end sample. When the later block's peak is not in its hold at that moment, no mark is set, and the earlier candidate is admitted at once into the idle chain. The chain then runs until about 1,100 samples after that end sample, past the later candidate's admission limit of 256 samples. The service record orders only candidates that wait together, so the same timing won in every burst.

2. Mend
=======

A candidate that enters the queue while the chain state is not idle is marked blocked, with its reach: its timing minus the timing of the candidate in the chain, modulo BURST_PERIOD, limited to 4,095. A blocked candidate that is dropped with reason 0 enters a turn list of four register entries, with its timing, primary sequence, lookup result and reach. An entry lasts until its timing is admitted or until the second burst end after it was written. After the eight entries of a choice are visited, one more quarter cycle compares the best candidate with the list, and the candidate yields when a listed timing of another candidate lies at most its reach after it and was served longer ago. A candidate that yields stays in the queue, takes part in no later choice and is dropped with reason 0 at its admission limit. The chain ends at a fixed time after the admitted end sample (Chain Unit Specification, section 5.3), so a candidate within the reach before a refused timing would refuse it again, and yielding gives the chain to the refused one. With BURST_PERIOD 0 no entry is written and no candidate yields.

The admission wait stays: blocks that it brings to one choice are ordered by the service record and the metric, so the example of cells 400 and 599 with blocks 5 samples apart still alternates with the stronger first. The reference model follows the same rule at sample level, and all nine earlier cases regenerate byte for byte. A first version of the RTL wrote the ageing at a burst end and the clearing at an admission as two assignments to the same vector, so the second would have undone the first in a common cycle. They are one assignment now.

.. table:: Cost of the mend

   ==================  =========  ================================================
   Part                Registers  Content
   ==================  =========  ================================================
   Turn list           196        four entries of 49 bits
   Queue               112        blocked and yielded flags, reach of each entry
   Choice              1          registered yield
   Block               309        101,828 standard cells after synthesis of
                                  revision 2, against 100,988 for release 1.2
   ==================  =========  ================================================

3. Tests
========

The bench gained part alternation_far, the input above for four bursts, which requires cells 599, 400, 599 and 400 in turn and a drop report with reason 0 for the other block of each burst. It was first a part of run scheduling and stands in run admission_order since commit 06b9459. On the RTL of release 1.2 it fails with this line, and with the mend it passes.

::

   ERROR burst 2 served cell 599 (end 2372), expected cell 400 (end 2406)

With the turn list, the planted fault of the admission wait no longer failed its bench run, because part alternation has the stronger cell ending first, and with the wait removed the turn list alone gives the same order. Part stronger_later was therefore added, with the stronger cell ending 5 samples later, where only the wait puts it first.

The control unit test gained scenarios turn (34 samples, 599 first and weaker), turn_far (398 samples, 400 first and stronger) and turn_once (the later block in the first burst only), each checked against the admissions that the rule gives. On the RTL of release 1.2 all three fail, for example ``admission 2, in burst 2: admitted end 0x944 hypothesis 12, expected end 0x966 hypothesis 7``, and with the mend they pass. The model tests of tests/model/test_scheduler.py cover distances of 18 to 398 samples with either cell first and either stronger, a refused timing that does not come again, BURST_PERIOD 0, the 5-sample example and three overlapping timings. On the model of release 1.2, 61 of them fail.

signoff/cse_1_3.toml plants tests/faults/turn_yield.patch, which removes the yield, and requires run admission_order to fail, as it does for tests/faults/admission_wait.patch.

On 2026-12-23, ``tests/bench/run_bench.sh test=admission_order`` on a working tree of commit 06b9459 with rtl/cse_scheduler.v of commit 1750b0f (release 1.2) failed part alternation_far with 18 errors, the first of them the line above, and passed part stronger_later (``BENCH FAIL 1 of 2 parts failed: alternation_far (18 errors)``).

4. Not Checked
==============

* Neither the unit test nor the bench reaches a refused timing whose block wraps past the burst boundary, the reach limit of 4,095, a full turn list or a burst end in the same quarter cycle as an admission.
* Three overlapping timings are run in the model only. There the earliest of the three is served in half the bursts and the other two in a quarter each, so none starves but the shares are not equal.
* A candidate that yields to a timing that does not come again loses its burst. The model test shows that it is served again from the fourth burst at the latest.
* The RTL takes an entry's lookup result from the queue entry's last lookup, and the model looks the timing up at the drop. They differ only when the record gained the same timing between the two, which needs two queued candidates of one timing.
