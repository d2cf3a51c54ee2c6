Verification
============

The top-level testbench ``mdet_tb`` (``tb/mdet_tb.sv``) checks the slice at its ports alone, against the interface
description (Dulcimer-MDET interface) and the specification. It reads one case file from ``tests/cases``, which the
reference model's generator writes together with the LLR words it expects, drives the three west ports and the APB
port, and compares every LLR word in order. The bench is built by Verilator (``--binary --timing``). A run prints
``BENCH PASS`` as its last line, or stops at the first ``BENCH FAIL`` with the reason, the cycle and the time.

Reference model
---------------

The reference model (``model/mdet_model.py``) implements the number formats and arithmetic of the specification bit
for bit, and the slice at the level of words: the entry assembly with its framing rules, the two coefficient banks, the
vector buffer, the pairing of second-pass vectors with priors words, and the core reset, which drops held words and
discards the detections in flight. It has no notion of cycles. Its class ``Slice`` takes channel beats, vector words
and priors words in the order in which the slice accepts them and returns the LLR words of the detections that start.

The model runs outside the testbench. Its generator writes the case files, the testbench reads them, and the model's
own tests replay them, so a change to the model reaches the bench only through regenerated cases.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - command
     - reads
     - writes
   * - ``python3 model/gen_cases.py [CASE ...] [--out DIR]``
     - nothing: channels, vectors and priors are drawn from fixed seeds
     - ``CASE.txt`` in ``tests/cases`` or in DIR, for each case named (all eight by default)
   * - ``make model``
     - ``model/test_model.py`` and every case file in ``tests/cases``
     - nothing
   * - ``make bench``
     - the case file that ``+case`` names (the run's test name by default)
     - the sign-off's build folder (``build/bench``)

The generator replays every file that it writes through the model and stops if the replay differs from the words it
recorded. It also decodes the first-pass LLRs of each case against the sent bits and stops when the bit error rate of
a case other than outliers exceeds 5%, which catches a sign or mapping fault. ``make model`` (pytest) checks the model
against small worked examples (labels, coefficient positions, prior terms, the neighbour rule, tie keys, LLR rounding
and saturation, stream order and framing) and replays every case file, comparing each LLR word with its ``E`` line.
It passes 25 tests on the model and cases of a8afe47. The case format and the stimulus of each case are described
beside the cases (``tests/cases/README.rst``).

Every test input is written by the project and lies in ``tests/cases``. The project takes no test file from
elsewhere, so it has no ``tests/fixtures`` folder.

Testbench
---------

clk_core takes its period from ``+period_ns`` (1.0 ns by default). pclk runs at 10.006 ns, with a start phase that
follows the seed, so that its edges sweep across the clk_core phase during a run. Both resets are low from time zero.
No output is judged before the sixth clk_core edge, because a gate-level run starts from random or all-ones states.

Every input is driven, and every output sampled, at the falling edge of its clock. A transfer seen at a falling edge
(valid and ready both high) happens at the next rising edge, and is stamped with the cycle count of that edge. This
avoids a race in Verilator, which resumes a process waiting on a rising edge after the nonblocking updates of that
edge.

Case files
~~~~~~~~~~

A case file holds channel beats (``C``), vector words (``V``), priors words (``P``) and expected LLR words (``E``),
separated by barriers: ``W n`` (wait for every earlier word, then n cycles), ``R n`` (the same, then a core reset of n
cycles) and ``X n`` (a core reset n cycles after the last earlier input word, with detections in flight). A comment
``expect ERROR.FRAMING``, ``expect ERROR.MODULATION`` or ``expect ERROR clear`` is also a barrier, at which ERROR is
read. The format is described beside the cases.

Each west port sends its own words in file order, the next as soon as the last was taken, and a word after a barrier
waits for it. A channel beat that follows vector words in the file is offered from the cycle after the last of them has
been accepted. This is the earliest cycle in which the interface allows a rewrite of the entry that such a vector reads,
so an entry rewritten under a held second-pass vector is tested at that cycle. A beat that the case marks with
``same cycle:`` is offered together with the vector word before it instead, once vec_ready and ch_ready are both high.
With beat 3, the vector's read and the entry's write then fall in one cycle on the SRAM of that bank.

Second passes
~~~~~~~~~~~~~

The bench pairs priors words with second-pass vectors in file order, and a core reset drops an unpaired word on either
side. With ``+order=1`` (the default in the pass2 and gaps runs) the pairs of one segment take four orders in turn:

=============== ==================================================================================================
order           stimulus
=============== ==================================================================================================
free            both words are offered as soon as their ports are free, so the priors usually come first
same cycle      both are offered in the first cycle in which vec_ready and pri_ready are both high
vector first    the priors word is offered 1 to 12 cycles after the vector word has been accepted
priors first    the vector word is offered 1 to 12 cycles after the priors word has been accepted
=============== ==================================================================================================

Gaps and stalls
~~~~~~~~~~~~~~~

With ``+gaps=N`` each port drops valid in a cycle with a probability of N percent, for 1 to 6 cycles, including while
a word waits for ready. The data bits are random while valid is low. ``+seed=S`` seeds these choices. With
``+stall=1`` (the default in the gaps runs) a background process writes CTRL every 200 to 600 cycles to clear VEC_EN,
CH_EN or both for 50 to 300 cycles, and then writes 3 again.

Core resets
~~~~~~~~~~~

rst_core_n is changed at a falling edge of clk_core. The two synchronizer stages and the registered readies give the
following edges, counted in rising edges of clk_core after the pin changes.

================================================ ============================ ==============================
event                                            interface                    bench
================================================ ============================ ==============================
readies and llr_valid are low                    from the third edge after    judged low from the third edge
                                                 the fall                     after the fall
ch_ready and pri_ready may be high again         from the fourth edge after   judged low up to the third
                                                 the rise (vec_ready fifth)   edge after the rise (vec_ready
                                                                              fourth), not required later
earliest transfer                                fifth edge after the rise    fails a transfer up to the
                                                 (vector words sixth)         fourth edge after the rise
                                                                              (vector words fifth)
last valid LLR word                              presented up to the third    compared as usual up to the
                                                 edge after the fall          third edge after the fall
================================================ ============================ ==============================

The bench keeps its record of held words and detections in flight until the third edge after the fall, so that a word
taken or an LLR word sampled up to that edge is booked as usual, and drops the record at that edge. From then until
the next accepted vector word an LLR word fails the run. An ``X`` reset also fails the run if an LLR word that the case
expects before it has not arrived by the third edge.

The next word of each port is offered from the third edge after the fall, without gaps, so that every port with a word
pending makes an access in the first cycle after the reset. The bench counts a word offered from inside a reset when
it is taken, whenever that is. On the RTL of 8f10b99 such a channel beat or priors word is taken at the fifth edge after
the rise and a vector word at the sixth, as on the RTL of a8afe47, b3e2762 and 41bc5a8, in the reset, framing and apb
runs of ``make bench``. These are the interface's earliest edges, so the window is met with no cycle to spare.

APB accesses
~~~~~~~~~~~~

An access has a setup and an access phase, with one idle cycle before the next access. pready must be high in the
first access cycle. Because the control word reaches the core within 12 pclk cycles and the status snapshot is at
most 12 pclk cycles old, the bench waits 30 pclk cycles before a read that depends on either, and 15 pclk cycles after
a CTRL write before it requires the readies to stay low. An APB reset lasts at least four pclk cycles. The first access
after it has its setup phase sampled at the second pclk edge after presetn rises, the earliest that the interface
allows, after each APB reset alone (a CTRL read) and after the APB reset during a CTRL write (a CTRL write). After the
other APB resets it starts one pclk cycle later.

The apb run resets each side alone while a CTRL access is in flight. CTRL is first written to 1 or 2 with an even or
an odd number of writes since the last APB reset, and then a write of the other value, or a read, is started. An APB
reset falls in the access phase. A core reset falls 0 to 24 clk_core cycles after the access phase starts, so that it
meets the control handshake at different points, and lasts 3 to 30 cycles. Afterwards CTRL must read the written value
(core reset) or 3 (APB reset), and the readies must follow that value: a disabled port's ready stays low for 200
cycles, and an enabled port's ready is seen high. A read across a core reset must return the old CTRL value, and a read
across an APB reset the old value or zero. The short core reset (5 ns, between two pclk edges) is run at both parities
and judged the same way. The readies are judged from 30 pclk cycles after a reset, so the cycles before a control word
written across the reset arrives (Dulcimer-MDET interface, Resets) are not judged.

The apb run also starts a CTRL access at the first falling edge of pclk after rst_core_n rises, while the core still
asks for the control word to be sent again: a read at each parity, and a write for every reset length from 3 to 24
clk_core cycles, so that one of the writes meets the resent word in the cycle in which it is launched. CTRL and the
readies are then judged as above.

An ERROR write falls in a 500-cycle core reset, after a stray beat 2 has set the framing flag. ERROR must read zero
after the reset. A second stray beat must then set the flag again, and the flag must survive a further CTRL write,
since the clear goes out with one control word only.

At the end of the apb run, CTRL disables a port (2, then 1), and each disabled port offers a word in every cycle. A
core reset of 4 clk_core cycles, shorter than a pclk cycle, and one of 300 cycles follow, 30 pclk cycles apart. The
run fails if a ready of a disabled port is high, or a word is taken there, from 30 pclk cycles after the CTRL write
until CTRL is written to 3. After that write every offered word must be taken within 30 pclk cycles, and a core reset
then drops the detection that the vector and priors words start. This follows the change of the slice in which a core
reset alone keeps the core's copy of the port enables. On the RTL of 8f10b99 the core still takes the CTRL reset value
until the control word arrives, and the run fails at the first reset (Results).

Checks
------

======================= ==========================================================================================
check                   fails when
======================= ==========================================================================================
LLR words               llr_tag or llr_data differs from the next expected word, a word arrives when none is
                        expected, or an expected word is missing when the watchdog fires
latency                 any latency differs from the first latency of the run, or exceeds 323 cycles
acceptance              vec_ready is high while a second-pass vector waits for its priors, or fewer than 225
                        cycles after the last start. pri_ready is high while a priors word is held, while a
                        vector is held fewer than 225 cycles after the last start, or fewer than 7 cycles after
                        a second pass started
period                  a completing word that was offered from the cycle after the last start, with valid held
                        and CTRL unchanged for 200 ns before that start, is taken other than exactly 225 cycles
                        after it
core reset              a ready or llr_valid is high in the window above, a word is taken in it, or an LLR word
                        appears after the third edge after the fall and before the next accepted vector
enables                 vec_ready or pri_ready is high with VEC_EN at 0, or ch_ready with CH_EN at 0, also
                        across a core reset alone at the end of the apb run
unknown values          a ready, llr_valid, pready or pslverr is unknown after reset, or prdata in a read
error flags             ERROR differs from an ``expect`` comment, or a write of zeros or of one flag's bit clears
                        the wrong flags
end of run              ID, CTRL (3), STATUS (only the held-word bits that the bench expects), ERROR (0), VEC_COUNT
                        and LLR_COUNT (starts and LLR words since the last core reset) differ
watchdog                no word is taken or received for 6,000 cycles, or the run passes 200,000 cycles
stimulus                a run did not produce the event it exists for (listed with the runs)
======================= ==========================================================================================

The latency of a detection is counted from the rising edge that takes its completing word (the vector word of a first
pass, the later of the vector and priors words of a second pass) to the rising edge at which its LLR word is sampled.
Every run prints ``FIGURE latency_cycles`` with its largest latency. The workload run also prints
``FIGURE vector_period_cycles``, the mean interval between consecutive completing words when the later one was
already offered in the cycle after the earlier one and had to wait for ready. Every such interval must be exactly 225
cycles, and in the workload run every one of its 95 intervals must be of this kind.

The acceptance check reads the readies a quarter period after each falling edge of clk_core, when the drivers have
booked the transfers of that cycle, and judges them against the words and starts before it. A word taken in the cycle
itself is not yet held. The priors refill of 7 cycles is the interface's earliest next priors transfer, at the seventh
edge after the completing word of a second pass. The period and the latency bound are those of eight lanes
(1,800/LANES = 225 cycles, and the period plus 98, 323 cycles), as in the specification (Dulcimer-MDET detector slice,
Schedule).

Runs
----

The runs are listed in the bench entry of ``design.json`` and named by their plusargs.

================================================ ================================================================== ======
run                                              what it checks                                                     review
================================================ ================================================================== ======
``+test=workload``                               48 first-pass 64-QAM vectors back to back, then their 48 second    R2, R8,
                                                 passes, at the full rate with alternating parities, and the vector R13
                                                 period, every start exactly 225 cycles after the one before
``+test=qpsk``                                   QPSK first and second passes                                       R8, S2
``+test=qam16``                                  16-QAM first and second passes                                     R8, S2
``+test=outliers``                               24 first-pass 64-QAM vectors that an impulse moves far from the
                                                 lattice on one chain layer, so that chain errors above 2,048 reach
                                                 LLRs below saturation, and 16 whose deciding paths tie on one of
                                                 chain layers 3 to 6, so that the tie rule sets an LLR word
``+test=pass2``                                  vector before priors, priors before vector, both in one cycle,     R1, R3,
                                                 priors held over first passes, back-to-back second passes with     R12
                                                 other tones, priors and stream orders, and six first passes and
                                                 six second passes back to back, each unlike the two before it in
                                                 tone, noise scale, stream order, modulation and priors
``+test=bankswitch``                             bank 1 loaded during bank 0 detections, an entry rewritten from    S1
                                                 the cycle after a held second-pass vector is accepted, while its
                                                 priors come late, and beat 3 of an entry taken together with a
                                                 vector word of the same bank (same tone, then another tone), so
                                                 that the read goes first and the write waits
``+test=framing``                                beats out of order, a lost beat, core resets after beat 1 and beat R5, S3
                                                 3, the reserved modulation code, ERROR flags and their clearing,
                                                 and a whole entry and a vector word offered from inside a core
                                                 reset
``+test=reset``                                  core resets in mid-traffic with a first pass in flight, a priors   R1, R4
                                                 word held, a second-pass vector held, a second pass in flight and
                                                 a context in its transfer to ``mdet_output`` (the reset acts 15
                                                 cycles after the completing word), and accesses in the first
                                                 cycle after each reset
``+test=apb +case=qam16``                        register map, unmapped addresses, enables, the control word after  R6, S6
                                                 each reset alone at both write parities, each reset alone with a
                                                 CTRL write and with a CTRL read in flight at both parities, a 5 ns
                                                 core reset between pclk edges at both parities, STATUS, CTRL and
                                                 ERROR writes during a core reset, words held over core resets, an
                                                 APB reset during a write and during traffic, CTRL reads and writes
                                                 in the first pclk cycle after a core reset, the earliest access
                                                 after an APB reset, and ports disabled through CTRL across a short
                                                 and a long core reset
``+test=gaps +case=pass2 +gaps=30 +seed=1``      the pass2 case with random gaps and CTRL stalls on every port      R1
``+test=gaps +case=bankswitch +gaps=20 +seed=2`` the bankswitch case with random gaps and CTRL stalls               S1
``+test=gaps +case=framing +gaps=25 +seed=3``    the framing case with random gaps and CTRL stalls                  R5
================================================ ================================================================== ======

A run also fails when its stimulus missed its purpose: the pass2 run must have pairs of all four orders, a priors word
held over a first pass, back-to-back second passes, and three first passes of parities 0, 1 and 0, of three tones and
three modulations, each taken exactly one period after the one before. The workload must offer every completing word at
once. The reset run must make an access right after a reset on the vector and priors ports, see those words taken, reset
the core with a word held, and reset it while a context is sent to ``mdet_output`` (10 to 20 cycles after the completing
word). The framing run must see two channel beats taken that were offered from inside a reset, the apb run must do so on
all three ports, make all eight resets with an access in flight, all 24 accesses right after a core reset, three
earliest accesses after an APB reset, the ERROR write during a core reset and both rounds with a port disabled, and a
run with stalls must make at least one stall. The bankswitch run must complete an entry for the tone and bank of a held
second-pass vector whose beat 0 was accepted in the cycle after that vector, and take a beat marked ``same cycle:`` in
the cycle of its vector word. The chain errors of the outliers run are not seen at the ports, so its vectors are
selected on the reference model by the case generator instead, as described beside the cases.

Required tests
~~~~~~~~~~~~~~

The requirements ask for each reset alone in mid-traffic, an access in the first cycle after each reset ends, a
four-state run, a scan shift through every chain and a workload run that measures the vector period and the latency.
The table gives the run that holds each and the last run that measured it. ``make bench`` was last run on the RTL of
8f10b99. The revision-2 levels have no netlist of a finished flow yet, so the three netlist checks have not run on
them, and their last figures are those of the flat revision-1 netlist (signoff-1, route-4).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - test
     - held by
     - result, and the run that measured it
   * - rst_core_n alone in mid-traffic
     - reset (four ``X`` resets: a first pass in flight with a priors word held, a second-pass vector held, a second
       pass in flight, a context in its transfer to ``mdet_output``), framing (resets after beat 1 and beat 3 of an
       entry)
     - 13 detections, 10 LLR words, 3 discarded and one held vector dropped, and 3 core resets in framing (``make
       bench`` at 8f10b99)
   * - presetn alone in mid-traffic
     - apb (a 4-cycle APB reset with detections in flight, then CH_EN restored)
     - 16 of 16 LLR words of the qam16 case (``make bench`` at a8afe47)
   * - channel beat in the first cycle after a core reset
     - framing (beats 2 and 3 after a reset after beat 1, and a whole entry after the last reset), apb (beat 0)
     - taken at the fifth edge after the rise (``make bench`` at a8afe47)
   * - vector word in the first cycle after a core reset
     - reset (three), framing and apb (one each)
     - taken at the sixth edge after the rise (``make bench`` at a8afe47)
   * - priors word in the first cycle after a core reset
     - reset (three), apb (one)
     - taken at the fifth edge after the rise (``make bench`` at a8afe47)
   * - APB read and write in the first cycle after an APB reset
     - apb (a CTRL read after each APB reset alone and a CTRL write after an APB reset during a write, with the
       setup phase sampled at the second pclk edge after presetn rises)
     - pass, ready in the first access cycle and CTRL as written, before the run's failure at its end (``make bench``
       at 8f10b99)
   * - APB read and write in the first cycle after a core reset
     - apb (two reads, 22 writes over reset lengths of 3 to 24 cycles)
     - pass (``make bench`` at a8afe47)
   * - workload with its period and latency
     - ``+test=workload`` on the RTL, and ``check-netlist-bench`` on the netlist of the three levels
     - period 225 and latency 274 cycles on the RTL (``make bench`` at a8afe47). On a revision-2 netlist: not run.
       Flat revision 1: 225 and 270 (signoff-1)
   * - four-state run
     - ``check-xprop`` on the netlist of the three levels (Icarus)
     - revision 2: not run. Flat revision 1: no control output unknown in 400 clk_core and 40 pclk edges (signoff-1)
   * - scan shift through every chain
     - ``check-scan`` on the netlist of the three levels
     - revision 2: not run. Flat revision 1: 16 chains shift 3,782 cycles with the database's lengths and inversions
       (signoff-1)

Results
-------

The sign-off bench check (``make bench``) gives the following results on the revision-2 RTL of a8afe47, in which the
engine carries start and the distribution bus as registered feed-throughs, with clk_core at 1.0 ns. The check took
48 s, most of it for the Verilator build, and every count equals that of the earlier revision-2 RTL (41bc5a8, whose
twelve runs took 4.9 s of simulation against 40 s allowed). The column "at once" counts the starts whose completing word
was offered from the cycle after the start before it. Each of them came exactly 225 cycles after that start.

================================ =========== ========= =========== ======= ======== ==========
run                              detections  LLR words core resets at once latency  result
================================ =========== ========= =========== ======= ======== ==========
workload                         96          96        0           95      274      pass
qpsk                             16          16        0           15      274      pass
qam16                            16          16        0           15      274      pass
outliers                         40          40        0           38      274      pass
pass2                            27          27        0           14      274      pass
bankswitch                       16          16        0           8       274      pass
framing                          10          10        3           2       274      pass
reset                            13          10        4           5       274      pass
apb                              16          16        37          15      274      fail
gaps, pass2                      27          27        0           0       274      pass
gaps, bankswitch                 16          16        0           0       274      pass
gaps, framing                    10          10        3           0       274      pass
================================ =========== ========= =========== ======= ======== ==========

The latency is 274 cycles in every run, and the vector period is 225 cycles, against the specification's bounds of
225 and 323 cycles at eight lanes. The three detections of the reset run without an LLR word are those discarded by its
resets.

The table was last measured with the bench of this revision on the RTL of 8f10b99 (``signoff run signoff/mdet.toml
--only lock,design,bench``, 47 s). The apb run passes every check up to its end and then fails at the short core reset
with VEC_EN at 0, where the core takes the CTRL reset value until the control word arrives::

    BENCH FAIL: port 2 accepted a word with its enable at 0 across a core reset alone, at edge 5 after rst_core_n rose

Without the short reset the run fails the same way at the long one (cycle 52233 instead of 51937). The failure is
listed in ``signoff/pending`` and clears with the slice change in which a core reset alone keeps the port enables.
Its counts in the table are those before the end of the run. The same bench on the revision-1 RTL (b3e2762), before the outliers case gained its tie vectors, passed every
run at 270 cycles of latency and the same period.

For the latency check the sign-off configuration plants a fault in a copy of the project (``qpsk_latency``, the patch
``tests/faults/qpsk_latency.patch``), which holds the LLR word of every QPSK detection back by one cycle with its data
unchanged. On the revision-2 RTL the qpsk run then passes at 275 cycles, and the pass2 run, which mixes modulations,
fails with ``latency 275 of LLR word 2 differs from the first one, 274``. The reset run and the gaps run of the pass2
case fail the same way.

Each of the other bench checks has its own patch in ``tests/faults``, applied with ``patch -p1`` to a copy of the
revision-2 RTL (41bc5a8). The twelve runs were repeated on each copy, and the table gives the first failure and the
runs that fail. Each patch failed the bench on the revision-1 RTL (b3e2762) as well, where the period patches changed
the spacing in the sequencer, which then held the start permission.

=============================== ================================================ ===========================================
patch                           fault                                            first failure, runs that fail
=============================== ================================================ ===========================================
``period_short``                start spacing one cycle short (223)              ``completing word offered at once taken 224
                                                                                 cycles after the previous start``, all 12
                                                                                 (``vec_ready high 224 cycles after the last
                                                                                 start`` in framing and the gaps runs)
``period_long``                 start spacing one cycle long (225)               ``... taken 226 cycles after the previous
                                                                                 start``, 9 (the gaps runs offer no word at
                                                                                 once)
``llr_late``                    every LLR word 60 cycles late, data held         ``latency 334 of LLR word 0 above the limit
                                                                                 of 323 cycles``, all 12
``priors_early``                priors register freed in the cycle after a       ``pri_ready high 2 cycles after a second
                                second pass starts, before the context build     pass started``, 9 (outliers and both
                                has taken the priors                             framing runs have no second pass)
``context_mod_overwritten``     modulation of the parity-0 context written by    ``LLR word 16`` differs in pass2, in its six
                                the build of either parity                       vectors unlike their neighbours; 3 (pass2,
                                                                                 its gaps run, reset). The single-modulation
                                                                                 runs pass
``chain_tie_order``             chain position 5 orders its candidates with bit  ``LLR word 33`` differs in outliers, a tie
                                1 of the neighbour's index inverted              on layer 5, outliers only
``ctrl_write_lost``             a CTRL write in the cycle in which a control     ``vec_ready or pri_ready high with
                                word is launched is dropped                      CTRL.VEC_EN = 0``, in the apb run's writes
                                                                                 right after a core reset, and in the gaps
                                                                                 run of the framing case
=============================== ================================================ ===========================================

Two later patches were applied to the RTL of 8f10b99. The bench of a8afe47 passes all twelve runs on either of them.

=============================== ================================================ ===========================================
patch                           fault                                            first failure, runs that fail
=============================== ================================================ ===========================================
``ready_early``                 the west readies leave a core reset one edge     ``ch_ready, pri_ready or llr_valid high at
                                early, so a word is taken at the fourth edge     edge 3 after rst_core_n rose``, all 12, at
                                after the rise                                   the power-up reset
``apb_read_reset``              the read data register is held in the            ``CTRL in the first access after an APB
                                synchronized APB reset                           reset: read 00000000``, apb
=============================== ================================================ ===========================================

The ERROR write during a core reset was checked with a patch that keeps an ERROR clear in every later control word.
The apb run then fails with ``ERROR after a further control word: read 00000000``, and the framing run fails as well.

The stimulus checks were seen to fail on bad stimulus: ``+test=pass2 +gaps=10`` finds no first passes of parities 0,
1 and 0 one period apart, ``+test=workload +gaps=5`` finds a completing word not offered at once, the framing and
reset runs on the qpsk case find no word offered from inside a reset, and the reset run on the reset case of 8f10b99
finds no core reset during the transfer to ``mdet_output``.

The runs were repeated on the RTL and bench of 976b779 with a local Verilator build (``--x-initial unique``) from all
ones (``+verilator+rand+reset+1``) and from three random starts (``+verilator+rand+reset+2`` with seeds 11, 12 and 13).
All 48 runs pass.

Coverage
--------

The coverage check of the sign-off builds the RTL with line and branch coverage and repeats the twelve runs. A line
counts when any run reaches it in any instance of its module. A branch point is one arm of an ``if`` or ``?:``, or one
``case`` item. The bar is 90% for each. Constant functions and code that parameters switch off are not counted. At
eight lanes these are 20 points, all in the functions that fill the neighbour table of ``mdet_context``.

The revision-2 figures come from ``signoff run signoff/mdet.toml --only mutants,coverage --out build/mut`` on the
RTL of 41bc5a8 with the bench and cases of 8855b6b. The revision-1 figures with exclusions come from the same check on
the RTL and bench of b3e2762 (``build/mut-r1``), and those without from an earlier run on the revision-1 RTL with the
bench before it. Revision 2 was measured with the exclusions only.

=================================== ========================= ========================
count                               lines                     branch points
=================================== ========================= ========================
revision 1, without exclusions      1,363 of 1,365 (99.85%)   474 of 477 (99.37%)
revision 1, with exclusions         1,360 of 1,360 (100%)     472 of 472 (100%)
revision 2, with exclusions         1,510 of 1,510 (100%)     538 of 538 (100%)
=================================== ========================= ========================

On revision 1 every point that no run reaches lies on the second path input of the LLR unit. That input takes the output of a
second completion chain, which exists only at 16 lanes. At eight lanes ``mdet`` ties it to zero. The check does not
follow a constant across module boundaries, so the dead code is still counted. The sign-off configuration excludes
the three lines of ``mdet_llr`` below. An exclusion matches a line by its text, so it also takes out the arm of that
line which is reached, and the three remove five lines and six branch points from the count.

================================================ ====================================================================
line                                             reason
================================================ ====================================================================
``current1[u] = capture1_label[u] ? ...``        The label bits of the second input are always zero.
``value0[u] = (same_entry[u] && better1[u]) ?``  The second input carries no valid path, so its entry select is
                                                 zero and the minimum that it reads is zero. Its metric, also zero,
                                                 is never below that, so ``better1`` is never set.
``end else if (take0[gate_entry]) begin``        The last arm loads a path of the second input. In functional mode
                                                 an entry's clock gate opens only for a reset, a clear or a path of
                                                 the first input, which the earlier arms take. Only scan_en, held
                                                 low in every run, opens the gate otherwise.
================================================ ====================================================================

Full coverage means that the runs reach every line and arm, not that a port check would see a wrong result there,
which is what the mutant check measures. Instances count as one, so an arm reached in one lane counts for all
eight. The separate terms of a condition and the toggling of data bits are not measured.

Netlist simulations
-------------------

Three simulations on the netlists cover what the sign-off command does not: a scan shift through every chain, a
four-state run from reset, and the testbench's runs of each modulation and pass with their figures. Each is a make target in
``mk/sim_checks.mk`` and ends with a ``PASS:`` or ``FAIL:`` line. Each simulates the slice assembled from the netlists
of its three levels (``mdet`` with ``mdet_engine`` and ``mdet_output``), and the scan check also reads each level's
database and scan report. A check that cannot run (a missing netlist, database, report or tool, a failed build, a
time-out or an unread line) fails. The netlists and databases default to each level's ``6_final.v`` and
``6_final.odb``. ``make sim-netlist check-scan SIM_STAGE=3_place`` writes a netlist from each level's placed database
first and checks that, and ``LEVELS`` names the levels to assemble.

=========================== ========== =================================================================================
target                      simulator  fails when
=========================== ========== =================================================================================
``check-scan``              Verilator  a chain's scan_out does not repeat its scan_in stream at some length, or that
                                       length or its inversion differs from the chain traced in the database, or the
                                       scan report gives another length, or a chain has flops of the other clock
``check-xprop``             Icarus     ch_ready, vec_ready, pri_ready or llr_valid is unknown at a clk_core edge from
                                       the third on, or pready or pslverr at a pclk edge from the second on
``check-netlist-bench``     Verilator  a run fails or lacks a figure, the vector period exceeds 225 cycles, a latency
                                       exceeds 323 cycles, or the runs' latencies differ
=========================== ========== =================================================================================

Cell models
~~~~~~~~~~~

The kit's RVT Verilog models are copied at run time for the L, R and SL flavours by ``scripts/sim/cell_models.py``.
Only their gate primitives and the kit's flip-flop and latch tables are taken, so a cell cannot turn an unknown input
into a known output in Icarus. The timing checks are dropped, and the delayed pins that they drive are tied to the pins.
In Icarus every flip-flop output changes 10 ps after its edge, because with zero delays a flip-flop behind a clock gate
or a deeper clock branch would take its neighbour's new value. For Verilator the tables become clocked and latch
processes, and the data latches (DHL, DLL) are left out, because Verilator gives a flip-flop the new value of a latch
that opens on the same edge. The kit's vector SRAM model ORs a write into the old word, so its run-time copy replaces
the word.

Scan shift
~~~~~~~~~~

scan_en is held high and both resets inactive, and both clocks run at 10 ns. Every chain shifts its own pseudo-random
stream for twice the longest chain plus 272 cycles, so that the stream is longer than the chain. The measured length of
a chain is the shortest delay at which scan_out equals scan_in, or its inverse, in every cycle after the first bits
arrive. Each chain is traced from scan_in to scan_out through buffers and inverters across the databases of the three
levels, which gives its length in each level, its inversion count and the clock port behind each flop. Chains 0 to 14
must pass a segment in every level, and each level's segment must have the length that its scan report gives.

Four-state run
~~~~~~~~~~~~~~

Every flop and SRAM word starts unknown. Both resets are low from time zero, rst_core_n rises after 20 clk_core cycles
and presetn at 60 ns, as in the testbench. Five registers are read after both resets (ID, CTRL, STATUS, ERROR and an
unmapped address), and the run lasts 400 clk_core cycles. Unknown data outputs (llr_data, llr_tag, prdata, scan_out) are
reported but not judged.

Testbench on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench is built once by Verilator against the netlist and the cell models, and the runs below each start from a
random state (seed 1). It holds scan_en and scan_in at 0. Every run must end with ``BENCH PASS`` and print its latency
once, and the latency must be the same in all four, because the specification gives every modulation and pass the same
latency. Only the workload offers every completing word at once, so only its run prints the vector period.
``SIM_BENCH_JOBS`` runs (two by default) go side by side.

=================== ===========================================================================
run                 content
=================== ===========================================================================
``+test=workload``  64-QAM, 48 first passes back to back, then their 48 second passes
``+test=qpsk``      QPSK, 8 first passes and their second passes
``+test=qam16``     16-QAM, 8 first passes and their second passes
``+test=pass2``     second passes of all three modulations, with priors before, after and in the
                    same cycle as their vectors, and back-to-back second passes
=================== ===========================================================================

Planted faults
~~~~~~~~~~~~~~

Each check has a target that plants a fault in a copy of one level's netlist and passes only if the check fails for it.
The scan faults are planted in ``mdet_engine`` and the others in ``mdet_output``, which drives the llr_* ports.

=============================== ================================================ ==========================================
target                          fault                                            expected failure
=============================== ================================================ ==========================================
``check-scan-fault``            the SI pin of one scan flop in the middle of a   the chain is broken, with no alignment
                                chain tied low (``scan_link_broken.py``)
``check-scan-length-fault``     one scan flop takes its predecessor's scan       the chain's length differs from the
                                input, so the chain skips a flop                 database's
                                (``scan_link_skipped.py``)
``check-xprop-fault``           the flop behind llr_valid takes its own QN as D  llr_valid unknown after reset
                                (``xprop_reset_lost.py``)
``check-netlist-bench-fault``   llr_data[0] inverted at its driver               every run fails at LLR word 0
                                (``bench_llr_inverted.py``)
=============================== ================================================ ==========================================

Results on the flat placed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the split into three levels the checks were run on a netlist written from the flat slice's placed database
(``SIM_STAGE=3_place``), at two threads.

======================== ======================================================================== ========
check                    result                                                                   time (s)
======================== ======================================================================== ========
``check-scan``           pass: 16 chains of 1,751 to 1,753 flops on clk_core and 76 on pclk, each 465
                         equal to the database and the scan report, with the traced inversions
``check-xprop``          fail: ch_ready, vec_ready and pri_ready unknown from clk_core edge 25 to 44
                         90; pass with rst_core_n released after 40 cycles
``check-netlist-bench``  pass: vector period 225 cycles, latency 270 cycles                       557
======================== ======================================================================== ========

These results are for the RTL of commit 8834e29. The four-state failure came from a core reset that ended before the
APB reset had cleared the control request, so the core took an undefined control word. The RTL now synchronizes
presetn into clk_core and takes no control word while the core sees it low. On the synthesized netlist of that RTL the
four-state run passes with the testbench's reset order and with five others (presetn released first, both released
together, the core reset again while presetn is held, the core released before pclk has reset the APB side, and
presetn held for 300 ns), and the netlist of 8834e29 fails four of those six.

The four runs of ``check-netlist-bench`` have not been made on the final netlists of the three levels yet. With the
global-route netlists of both partitions and the top as RTL, at two runs side by side, every run passed with a
latency of 274 cycles, and the workload with a period of 225 cycles. The build took 207 s and the runs 71 s
(workload), 14 s (qpsk), 14 s (qam16) and 23 s (pass2), 278 s in all. Its planted fault failed all four runs at LLR
word 0.

Partition timing views
----------------------

The top is timed with each partition as a Liberty cell, one view a corner, which ``write_timing_model`` writes from the
partition's final database and SPEF (``flow/views.tcl``). ``make LEVEL-check-view-timing``, for ``mdet_engine`` or
``mdet_output``, compares every view with the flat timing of the partition's own netlist and SPEF from the views'
folder. Each corner is timed in two ``sta`` sessions that read that corner's cell libraries alone: the netlist with its
SPEF, and a wrapper with the same ports that holds the partition as its Liberty cell
(``scripts/views/view_timing.tcl``). Both read the partition's SDC as the views were written with it, without a driver
on clk_core and with scan_en free. ``write_timing_model`` sets the port delays, derates and source latency aside, so
both sessions drop the derates, keep the source latency at 0 and take the port delays from the clock edge, not from a
register. The slacks of the two sessions then differ exactly by the view's error, and
``scripts/views/view_timing_compare.tcl`` reads them pin by pin.

=========================== ==================== ===================================================================
figure                      pins                 flat quantity
=========================== ==================== ===================================================================
clock-to-output max         every output         the latest arrival of a rise and of a fall, with the clock tree
clock-to-output min         every output         the earliest arrival, which the top's hold analysis takes from the
                                                 same arc
setup                       every input but      the required time of a rise and of a fall at the latest
                            clk_core
hold                        every input but      the required time at the earliest
                            clk_core
=========================== ==================== ===================================================================

The check fails when a figure differs by more than 5 ps, when a pin has no timing in one of the sessions, or when a
file is missing or a line cannot be read. An input that no cell of the flat netlist reads is listed instead, and must
have no timing in the view either. It prints the worst and mean difference of each figure and corner with the
pins of the worst. ``make LEVEL-check-view-timing-fault`` copies the slow view with the clock-to-output rise of
scan_out[0] made 20 ps late (``tests/faults/view_arc_shifted.py``), and passes only if the check names that pin.

Results
~~~~~~~

The check was run on the views of ``mdet_engine`` from route-10 and of ``mdet_output`` from route-11, written from the
SDC without any driver. Differences are the view's figure less the flat one, in ps. ``mdet_engine``:

======= ======================= ====================== ================ ===============================
corner  figure                  worst                  mean / absolute  values over 5 ps
======= ======================= ====================== ================ ===============================
SS      clock-to-output max     -2.8 (dist_data_out)   -0.50 / 0.50     none of 1,082
SS      clock-to-output min     +22.5 (chain_metric)   +15.01 / 15.01   all 1,082
SS      setup, hold             0.0                    0.00 / 0.00      none of 1,194
TT      clock-to-output max     -2.5                   -0.47 / 0.47     none
TT      clock-to-output min     +15.8                  +10.33 / 10.33   all 1,082
TT      setup, hold             0.0                    0.00 / 0.00      none
FF      clock-to-output max     -2.8                   -0.48 / 0.48     none
FF      clock-to-output min     +11.7                  +7.62 / 7.62     1,053 of 1,082
FF      setup, hold             0.0                    0.00 / 0.00      none
======= ======================= ====================== ================ ===============================

``mdet_output``, whose unread dist_data[255] is untimed on both sides and listed:

======= ======================= ====================== ================ ===============================
corner  figure                  worst                  mean / absolute  values over 5 ps
======= ======================= ====================== ================ ===============================
SS      clock-to-output max     -2.4 (llr_tag[8])      -0.53 / 0.53     none of 338
SS      clock-to-output min     +29.7 (scan_out[2])    +20.71 / 20.71   all 338
SS      setup, hold             0.0                    0.00 / 0.00      none of 1,084
TT      clock-to-output max     -2.1                   -0.50 / 0.50     none
TT      clock-to-output min     +19.5                  +14.00 / 14.00   all 338
TT      setup, hold             0.0                    0.00 / 0.00      none
FF      clock-to-output max     -2.5                   -0.51 / 0.51     none
FF      clock-to-output min     +14.9                  +10.08 / 10.08   all 338
FF      setup, hold             0.0                    0.00 / 0.00      none
======= ======================= ====================== ================ ===============================

The check fails on the earliest clock-to-output. ``write_timing_model`` writes one clock-to-output table a pin, from
the latest arrival, and the top's hold analysis takes it for the earliest arrival too. The early analysis reads
smaller pin capacitances and slews, so the clock reaches the register behind chain_metric[15] at 291.7 ps against
307.6 ps at SS, and its output path is faster too. The view is thus up to 22.5 ps late for hold at SS and 11.7 ps at
FF (``mdet_output``: 29.7 and 14.9 ps), and the top's hold at the partitions' outputs reads optimistic by as much. The flat timing across the levels
(``make layout-checks``) times those paths on the netlists and stands for them. Views written with the SDC's driving
cell on the data inputs had setup and hold arcs up to 13.4 ps off at SS (table_data[113], whose pin wire is 6.6 fF),
because the cell's delay into the pin's wire sat inside each arc while the top adds its own driver's. The planted fault
was caught (+19.7 ps at scan_out[0]).

The views also carry no on-chip variation of their own. ``write_timing_model`` writes them without the derates, and
the top applies its 5% to a view's delay arcs but not to its setup and hold arcs, which hold the partition's clock
tree and input paths. Since the comparison above drops the derates on both sides, it cannot show this. In the slice,
``mdet_engine``'s s2_metric[25] into ``mdet_output`` read +22.5 ps of hold at FF through the views and -1.1 ps on the
flat timing of top-route-6: 7.2 ps of the difference lie in the earliest clock-to-output, and 16.4 ps in the hold arc
of ``mdet_output``'s pin, whose clock path of about 200 ps and input path of 53 ps the view times without the 5%
derates. The top's sign-off therefore reads hold at the partitions' edges optimistic, and the flat timing after
sign-off (``make layout-checks``) judges those paths. A hold repair on the flat timing of the three levels
(``flow/eco_flat_hold.tcl``) can end the top's routed steps; it is off, since its incremental routes on top-route-7
ended with spacing violations (eco-8, eco-9).

Synchronizer resolution
-----------------------

In the sign-off bench every synchronizer takes a change of its input at the first rising edge after it, so two
synchronizers of one signal always agree. In silicon a first stage whose input changes inside its aperture can resolve
either way, so each synchronizer takes such a change at that edge or at the next one, independently of the others.
``make check-crossings`` (``scripts/sim/check_crossings.py``, in ``mk/sim_checks.mk``) runs the testbench on the RTL
with a model of this and with checks on the two handshake words, both in ``tb/mdet_crossings.sv``. That file is bound
into the slice (``bind`` on ``mdet_sync`` and ``mdet_regs``), so it stays out of the sign-off bench, which judges the
ports alone and also runs on the netlists. The target builds the bench with Verilator and ``--assert``, and fails on a
failed assertion, a ``BENCH FAIL``, a run that does not end with ``BENCH PASS``, or a run in which the checks are not
bound. It also fails when no synchronizer took a change late in any run.

Model
~~~~~

In every instance of ``mdet_sync``, a change of d less than a quarter of the clock period before a rising edge is taken
at that edge or one edge later, with equal probability, drawn for each instance and each change. A late change is
made by forcing the first stage to its old value over that edge, so the second stage and the logic behind it see it a
cycle later. One synchronizer thus never disagrees with itself, while the synchronizers of rst_core_n (clk_core and the
STATUS bit in pclk), of presetn (pclk and clk_core) and of the handshake signals resolve independently. A change more
than a quarter period before the edge is always taken at that edge. The other runs change rst_core_n at a falling edge
of clk_core, so its edges stay exact there, while presetn in clk_core and the handshakes between the clocks move by a
cycle. At the end of a run each synchronizer prints how many changes came near an edge and how many of those it took
late.

Checks
~~~~~~

=================== ==========================================================================================
check               fails when
=================== ==========================================================================================
snapshot word       snap_word changes at a clk_core edge while pclk owes a capture, that is while snap_toggle,
                    the first stage of its synchronizer or snap_toggle_pclk differs from snap_seen before that
                    edge (Dulcimer-MDET detector slice, Crossings)
snapshot capture    the pclk copy of the snapshot takes a new value at a pclk edge less than one pclk period
                    after snap_word last changed, which the toggle's synchronizer alone rules out
control word        ctrl_word changes at a pclk edge while ctrl_req, the first stage of its clk_core
                    synchronizer or ctrl_req_core is high before that edge, so that the core could take it
=================== ==========================================================================================

Both checks are judged once each side has seen the APB reset at power-up, because the words have no reset.

Pulses run
~~~~~~~~~~

The pulses run (``+test=pulses``) loads the channel entries of its case and then offers the case's detections one at a
time, four times over, each LLR word being expected again in every round. After the first word has given the latency,
each detection meets one of the following, drawn at random: no reset (one in six), a pulse whose fall puts the
detection's LLR word at the second, third or fourth edge after it (one in two), or a pulse anywhere in its flight (one
in three). A pulse holds rst_core_n low across one to three rising edges of clk_core. Its fall and its rise each lie
at a random point of a cycle, for every other pulse in the last quarter before an edge. One detection in four also
meets an APB reset of four to eight pclk cycles at a random point.

The bench cannot see the synchronizer, so it reads the edge at which the reset acts from ch_ready, which is enabled
and idle around a pulse. The run fails when:

- ch_ready is low at the first or second edge after the fall
- a pulse across two or three edges has not acted by the fourth edge (a pulse across one edge may not act at all)
- vec_ready, pri_ready or llr_valid is high at the edge at which ch_ready falls, or any of them is high from there to
  the third edge after the rise
- an LLR word due before that edge has not arrived, or a word arrives for a detection that was in flight at that edge
  before the next vector is taken
- any other detection does not deliver its word at its latency, which is also the case after a pulse that did not act
- the run makes no pulse across one, two or three edges, no LLR word is presented in the edges before a pulse acts,
  none is due at or after that edge, or no APB reset is made

Runs
~~~~

============================================== ================================================================
run                                            purpose
============================================== ================================================================
``+test=pulses +case=qam16 +seed=1``           core reset pulses over 16-QAM first and second passes
``+test=pulses +case=qpsk +seed=2``            the same over QPSK
``+test=pulses +case=qam16 +seed=3``           as seed 1, with other pulses
``+test=pulses +case=qpsk +seed=4``            as seed 2, with other pulses
``+test=reset``                                core resets in mid-traffic, as in the sign-off bench
``+test=framing``                              core resets within coefficient entries
``+test=apb +case=qam16``                      each reset alone with CTRL accesses in flight, CTRL writes of
                                               every value, so the control word changes
``+test=gaps +case=framing +gaps=25 +seed=3``  the framing case with random gaps and CTRL stalls
============================================== ================================================================

The eight runs take about 40 s, 22 s of which is the build. A pulses run makes about 50 pulses, of which 5 to 15 act at
the fourth edge and 5 to 7 do not act, and 30 to 40 LLR words fall at the second to fourth edge after a fall.

Results
~~~~~~~

On the repaired RTL, in which ``core_reset_sync`` is the one clk_core synchronizer of rst_core_n and a core reset
leaves the snapshot toggle and word alone, all eight runs pass (``PASS: check-crossings: 8 runs pass with 1013
changes taken one edge late``), and the pulses run also passes with seeds 1 to 12 of both cases. The same bench was
run on copies with the RTL of 1629974, before the repair, restored in part or in whole:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - RTL of 1629974
     - result
   * - ``mdet.v`` and ``mdet_output.v``, in which ``mdet_output`` has its own synchronizer of rst_core_n
     - Every pulses run fails (seeds 1 to 12), and the other runs pass. The first failures are ``LLR word after a
       core reset and before any new vector`` (seed 1), ``ch_ready falls at edge 3 after rst_core_n fell, with
       vec_ready 0, pri_ready 0, llr_valid 1`` (2 seeds), ``LLR word due at edge 3 after rst_core_n fell not received
       before the reset acted at edge 4`` (4 seeds), the word of a detection that no reset discarded not received (4
       seeds), and the context assertion of ``mdet_output`` (1 seed).
   * - ``mdet_regs.v``, in which a core reset clears the snapshot toggle
     - The snapshot check fails in every pulses run (seeds 1 to 12), and in the reset run and the gaps run of the
       framing case: ``snap_word changed with a toggle not yet taken by pclk (snap_seen 0, snap_toggle 0, first stage
       1, snap_toggle_pclk 1 at the change)``.
   * - all three files
     - Both. The snapshot check fails first, and with the error limit raised a port check of the reset fails as well,
       in each of seeds 1 to 4.

The sign-off bench passes on the RTL of 1629974, since without the model both clk_core synchronizers of rst_core_n take
every edge together and pclk never catches the word changing. The model also moves rst_core_n only where the pulses
run puts it near an edge, so the other runs pass on the first of these copies.

The sign-off configuration plants each of these as a fault that ``make check-crossings`` must catch, and two more for
the control word and the snapshot capture, which no port shows:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - fault
     - change
     - first failure
   * - ``core_reset_twice``
     - ``mdet_output`` synchronizes rst_core_n itself again
     - ``LLR word after a core reset and before any new vector``, in the pulses run of qam16 with seed 1
   * - ``snapshot_reload``
     - the core reset clears the snapshot toggle
     - ``snap_word changed with a toggle not yet taken by pclk``, in the same run
   * - ``ctrl_word_rewrite``
     - a CTRL write also loads the control word
     - ``ctrl_word changed while the core could take it``, in the apb run
   * - ``snapshot_every_cycle``
     - pclk copies the snapshot in every cycle (the surviving mutant of ``mdet_regs``, Mutants)
     - ``pclk took snap_word 7.272 ns after it changed, less than a pclk period``, in the first pulses run

Other crossings
~~~~~~~~~~~~~~~

The control word has neither hazard. ctrl_word is loaded only at a launch, which needs ctrl_req low and the
acknowledge low at pclk, and the acknowledge falls only after the core has seen the request low, so the request has
left the core's synchronizer by then. A core reset that drops the acknowledge while the request is still high makes
the core take the same word again. An APB reset clears the request, but the core takes no word from the third clk_core edge
after presetn falls, well before the APB side acts on the reset, and the word is loaded again at the earliest one pclk
cycle after the request was cleared. The control word check passes in every run of the target.

rst_core_n now has one synchronizer in each clock domain. The pclk one sets only STATUS.CORE_RESET, which the interface
takes from the pin without waiting for the core (Dulcimer-MDET interface, Resets). presetn needs one in each domain.
The core holds both handshakes while it sees presetn low, and the interface requires presetn to stay low for four pclk
cycles, so both synchronizers take every APB reset and their order does not matter. ctrl_ack and ctrl_wanted cross to
pclk on their own synchronizers. ctrl_wanted falls at the clk_core edge at which the acknowledge rises, and the
acknowledge then stays high at pclk for at least two pclk cycles, while a launch needs it low. A cycle's difference
between the two therefore cannot launch a word twice.

Mutants
-------

The mutant check of the sign-off catches 28 of 30 mutants drawn over all modules (93%, bar 85%, so 26), with four more
proved equivalent and one set aside by rule, and 18 of 20 mutants in control logic (90%, bar 70%, so 14). These figures
come from the run in ``build/mut`` on the revision-2 RTL (41bc5a8) with the bench and cases of 8855b6b. The reset run
is the first to fail for 35 of the 46 caught. On the revision-1 RTL the bench of b3e2762 caught 27 of 30 and 18 of 20
(``build/mut-r1``), with the five survivors of the draw before. The check was repeated on the RTL in which a single
synchronizer resets every level and a core reset leaves the snapshot alone, with the bench that has the pulses run
(``signoff run signoff/mdet.toml --only lock,design,bench,mutants -j 4``, 463 s). It gives the same figures and the same
four survivors, and the reset run is again the first to fail for 35 of the 46 caught.

Every module is mutated. The LLR unit writes each half of its label minima by a case on the detection parity, since
Yosys writes a variable-base part-select with a negative base that Verilator reads as zero.

The first draw left a survivor in the selection (bit 5 of one stored residual inverted, for a source path of rank 3 of
node 5 read by the first narrow pickup). It needs a 64-QAM path that the 48 vectors of the earlier workload did not
produce. The workload now runs four symbol slots of its twelve tones (96 detections), and catches it.

The restructured chain drew a survivor in its squarer (the layer-3 metric of the lower of the two candidate symbols,
row 3 of the partial products with its bit 8 stuck at 0). The lost term is the product of bits 3 and 11 of the error
magnitude, worth 128 in the metric. The bit is reachable, and the earlier cases do drive chain errors above 2,048, but
the result was masked. Near the lattice a path with such an error has a metric of at least 16,384, so it loses its node
to a better path or its node sets only LLRs that saturate. The outliers run sends 64-QAM vectors that an impulse has
moved far from the lattice on one chain layer, so that the best paths on both sides of an LLR below saturation carry
such errors. It catches the mutant at LLR word 4, a vector moved below the edge symbols of layer 3.

The revision-2 RTL drew a survivor in the chain's candidate order (position 5 compared its two candidates with bit 1 of
the neighbour's index inverted). The order only decides a tie, and no case had a tie on a chain layer that set an LLR
word. The outliers case now ends with 16 vectors whose deciding paths tie on one of layers 3 to 6, and catches the
mutant at LLR word 33, a tie on layer 5. The planted fault ``chain_tie_order`` is that mutant. The four survivors left
are of the earlier draw:

=============================================== =================================================================
survivor                                        nature
=============================================== =================================================================
``mdet_context``: QPSK level count read as 6    The top metrics of symbols past M are forced to 65535, so a valid
in the top-layer ordering                       symbol is ahead of them by metric as well. The lists do not change.
``mdet_group``: lane issue of group 0 stuck     The lists merge only in issue cycles, by their own enable, so the
at 1                                            extra candidates of group 0 in the idle cycles are never merged.
``mdet_regs``: snapshot taken in every pclk     The pclk side copies the core's snapshot word up to two cycles
cycle                                           sooner. Reads still show a state at most 12 pclk cycles old, and in
                                                a simulation without metastability the word is never caught
                                                changing. The snapshot capture check of ``make check-crossings``
                                                catches it (planted fault ``snapshot_every_cycle``).
``mdet_select``: clock gate of the selection    The registers behind the gate are also loaded between detections.
enabled always                                  No run shows a difference at a port, and the proof did not finish
                                                in its time. The enable is a power saving.
=============================================== =================================================================

Not tested
----------

The bench does not check scan shift, four-state behaviour, equivalence or timing, which have their own checks. It does
not check the LLR arithmetic beyond the values that the generated channels reach at their fixed signal-to-noise ratios.
CTRL_PENDING is checked only while the core is in reset, where it must stay set, and at rest. The bench does not
require a ready to rise at a given edge after a core reset, because the interface gives only the earliest transfer.
The sign-off bench does not model metastability, which ``make check-crossings`` does (Synchronizer resolution), and
pclk runs at one ratio to clk_core.

No run reaches the following cases of the interface (Dulcimer-MDET interface, Requests that meet):

- beat 3 of an entry accepted together with a vector word of the other bank, or at the edge before a vector word of
  its own tone and bank
- a word accepted at the third edge after rst_core_n falls: a first-pass vector that still writes the vector buffer,
  and beat 3 of an entry together with a vector word of the same bank, whose entry the reset discards
- an LLR word presented within three cycles of the fall of rst_core_n, in the sign-off bench. The pulses run of
  ``make check-crossings`` reaches it.
- a framing or modulation event in the cycle in which a clear reaches the core
