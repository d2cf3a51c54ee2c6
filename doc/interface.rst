Dulcimer-MDET interface
=======================

The slice has three west ports on clk_core (channel load, vectors, priors), one east port on clk_core (LLRs), and an
APB3 register port on its own clock pclk at the north edge. Every clk_core input is sampled and every clk_core output is
driven by a register on the rising edge of clk_core. A transfer on a valid/ready port happens in a cycle in which both
valid and ready are high. Ready never depends on valid or data in the same cycle. A source may lower valid or change
its word in any cycle before the transfer.

Ports
-----

========== === ===== ======== ===============================================================
port       dir width clock    function
========== === ===== ======== ===============================================================
clk_core   in  1              core clock, 1.0 GHz
rst_core_n in  1              core reset, active low, asynchronous at the pin
pclk       in  1              APB clock, up to 100 MHz, asynchronous to clk_core
presetn    in  1              APB reset, active low, asynchronous at the pin
ch_valid   in  1     clk_core channel beat offered
ch_ready   out 1     clk_core channel beat accepted
ch_data    in  64    clk_core channel beat
vec_valid  in  1     clk_core vector word offered
vec_ready  out 1     clk_core vector word accepted
vec_data   in  128   clk_core vector word
pri_valid  in  1     clk_core priors word offered
pri_ready  out 1     clk_core priors word accepted
pri_data   in  144   clk_core priors word
llr_valid  out 1     clk_core LLR word valid, for one cycle for each vector
llr_data   out 144   clk_core LLR word
llr_tag    out 9     clk_core tone, slot and pass of the LLR word
psel       in  1     pclk     APB select
penable    in  1     pclk     APB enable
pwrite     in  1     pclk     APB write
paddr      in  12    pclk     APB byte address
pwdata     in  32    pclk     APB write data
prdata     out 32    pclk     APB read data
pready     out 1     pclk     APB ready, always high
pslverr    out 1     pclk     APB error, for an address outside the register map
scan_en    in  1              scan shift enable, low in functional mode
scan_in    in  16             scan chain heads (chain 15 on pclk, chains 0 to 14 on clk_core)
scan_out   out 16             scan chain tails
========== === ===== ======== ===============================================================

The LLR port has no ready. The receiver must take every word.

Channel load
------------

A coefficient entry is 224 bits and belongs to one tone (0 to 63) in one of two banks. It is sent as four beats.

=========== ===================================================
bits        content
=========== ===================================================
[55:0]      entry bits [56i+55:56i] of beat i
[57:56]     beat index i
[63:58]     beat 0: tone. Beat 1: bank in bit 58, zeros above it.
            Beats 2 and 3: zeros
=========== ===================================================

============ ========================================================
entry bits   content
============ ========================================================
[12i+11:12i] coefficient c[i], i = 0 to 15, 12 bits signed
[203:192]    noise scale ns, 12 bits unsigned
[215:204]    reciprocal noise scale rcp, 12 bits unsigned
[223:216]    stream order: bits [2s+1:2s] are the original stream of
             sorted stream s
============ ========================================================

The entry is assembled from beats 0, 1, 2 and 3 in that order and then written to the coefficient SRAM of its bank
at its tone, whole, in the cycle after beat 3 is accepted, or one cycle later if a vector read of the same bank takes
that cycle. Header bits shown as zeros are ignored.

A beat with index 0 always starts a new entry and discards a partial one. Any other beat whose index is not the next
one expected is dropped, the partial entry is discarded, and every later beat is dropped until the next beat 0. A
dropped beat, and a beat 0 that discards a partial entry, set the framing error flag. After a core reset the assembly
expects beat 0.

ch_ready is low in the cycle after beat 3 is accepted, in which the entry is written, and in the next cycle too when a
vector word of the same bank was accepted at the same edge. It is also low while the core's copy of CTRL.CH_EN is zero.
What a core reset does to an entry is given under Requests that meet.

A vector word reads the coefficient entry of its tone and bank in the cycle after it is accepted, and the detection
uses the entry as it stood then, however long the vector waits for its priors. Because the read goes before a waiting
write, a vector word sees an entry whose beat 3 was accepted in an earlier cycle, and not one whose beat 3 is accepted
in the same cycle or later. A new entry for the same tone and bank may therefore be sent as soon as the vector word has
been accepted. Two banks let the channel processor load the next packet while the current one is detected.

Vectors
-------

========= ==========================================================
bits      content
========= ==========================================================
[95:0]    y: layer k (1 to 8) in bits [12k-1:12k-12], 12 bits signed
[101:96]  tone
[103:102] symbol slot
[104]     pass: 0 first, 1 second
[105]     coefficient bank
[107:106] modulation (0 QPSK, 1 16-QAM, 2 64-QAM, 3 taken as 64-QAM
          and sets the modulation error flag)
[127:108] ignored
========= ==========================================================

A first-pass vector writes its y into the vector buffer at address {slot, tone} in the cycle after it is accepted,
and is detected without priors. The modulation of a second pass is taken from its own vector word. A
second-pass vector ignores its y field, reads y from the vector buffer at {slot, tone}, and is detected with the next
priors word. The buffer holds four symbol slots of 64 tones.

Priors
------

The priors word holds 24 six-bit two's complement fields: field 6p+j in bits [36p+6j+5:36p+6j] is bit j of original
stream p. With K bits per axis, fields 0 to K-1 are the in-phase bits and fields K to 2K-1 the quadrature bits. Other
fields are ignored.

Priors words pair with second-pass vector words in order. A priors word may arrive before its vector, after it, or in
the same cycle. First-pass vectors do not consume priors words, so a priors word can be accepted during first-pass
traffic and is held until the next second-pass vector.

Starting a detection
--------------------

Each of the vector and priors ports has a one-word holding register, and both readies come from registered state. The
completing word of a detection is the first-pass vector word, or for a second pass the later of the vector word and its
priors word (either, if both are accepted in one cycle). A detection starts a fixed number of cycles after its
completing word is accepted and is never stalled, so the latency from the completing word to the LLR word is the same
for every vector, modulation and pass.

Both readies need the slice out of reset and the core's copy of CTRL.VEC_EN at one (Resets). vec_ready is then high in every cycle in which no
second-pass vector waits for its priors and a detection could start on its fixed lead if the word completed it.
pri_ready is high in every cycle in which the priors holding register is free and, while a second-pass vector is held, a
detection could start. Each ready stays high while its conditions hold (an idle slice keeps both high), and each falls
for at least the cycle after a transfer on its port. Completing words are at least one vector period apart (see Schedule
in the specification), and a held second-pass vector blocks later vectors until its priors arrive.

After a second-pass detection starts, the priors holding register stays full until cycle 5 of the schedule (Schedule
in the specification). pri_ready is high again from cycle 6 while the port is enabled, so the next priors word can be
accepted from the seventh clk_core edge after the completing word.

LLRs
----

llr_valid is high for one cycle for each detected vector, in the order in which the detections started. llr_data holds
24 six-bit fields in the layout of the priors word. Fields 2K to 5 of every stream are zero. llr_tag holds the tone in
bits [5:0], the slot in [7:6] and the pass in [8].

Registers
---------

The registers are on pclk. pclk may run at any rate up to 100 MHz, and every bound given in pclk cycles holds at each
rate. Every access completes in its first access cycle (pready is always high). paddr[1:0] is ignored. An address
outside the map completes with pslverr high, reads zero and writes nothing. A write to a read-only register is ignored
and completes without an error.

======= ========= ====== ===========================================================================
address name      access content
======= ========= ====== ===========================================================================
0x000   ID        RO     0x4D444554
0x004   CTRL      RW     [0] VEC_EN, [1] CH_EN. Both reset to 1.
0x008   STATUS    RO     [0] CORE_RESET: the core is in reset.
                         [1] BUSY: a detection is in flight, in cycles 1 to 273 of its schedule
                         (Schedule in the specification).
                         [2] CTRL_PENDING: a control word is due or in flight. It is set by a CTRL
                         write, by a write of a one to ERROR, and during and after either reset,
                         until the core's acknowledge has reached pclk, two or three pclk edges
                         after the core took the word.
                         [3] VEC_HELD, [4] PRI_HELD: a word waits in the holding register.
0x00C   ERROR     RW1C   [0] FRAMING, [1] MODULATION. Sticky, cleared by writing a one.
0x010   VEC_COUNT RO     [15:0] detections started since the core reset, wrapping
0x014   LLR_COUNT RO     [15:0] LLR words sent since the core reset, wrapping
======= ========= ====== ===========================================================================

Bits not listed read zero.

CTRL is a register of the APB side. Its value is sent to the core as a control word through a four-phase request and
acknowledge, each through a two-stage synchronizer. Unlike a toggle, this handshake never delivers a word twice when one
side is reset, so an ERROR clear is never applied again after a later event. The core uses the value from the cycle in
which the word arrives, which is at most 12 pclk cycles after the write. STATUS bits 1, 3 and 4, ERROR and the counters
are read from a snapshot that the core sends back continuously through a second handshake, so a read shows the core's
state from at most 12 pclk cycles earlier. After an APB reset, a read of these fields whose access phase is sampled
before the sixth pclk edge at which presetn is seen high can return zero. If clk_core is stopped while presetn is low,
they read zero or the last snapshot that the core sent before it stopped, until clk_core runs again.

A write of a one to an ERROR bit is sent to the core with the next control word and clears the core's flag there. A
flag set again by a new event after the clear stays set. The read value follows within 24 pclk cycles of the write.

STATUS.CORE_RESET comes from rst_core_n, synchronized to pclk, and does not wait for the core. A read during a core
reset completes at once and returns the last snapshot from before the reset with CORE_RESET set. The core sends no
snapshot while it is in reset, so a read whose access phase is sampled before the ninth pclk edge after rst_core_n
rises can still return that snapshot after CORE_RESET has cleared.

Resets
------

rst_core_n and presetn are synchronized to their own clocks with two flip-flops and then act as synchronous resets.
Each can be asserted alone. Edges are counted as rising edges of clk_core, and the first edge that samples a new level
of rst_core_n is the first edge after it. The readies and llr_valid are low from the third edge after rst_core_n
falls. After it rises, ch_ready and pri_ready can be high again from the fourth edge and vec_ready from the fifth,
because the start permission behind it is registered as well. The first transfer after a core reset is thus at the
fifth edge at the earliest, and the first vector word at the sixth. Both resets must be low at power-up, and presetn
must stay low for at least four pclk cycles each time it is asserted. rst_core_n must stay low for at least two
clk_core cycles, and a shorter pulse may or may not reset the core. clk_core must run while presetn is low at
power-up, because the core's copy of the port enables takes its reset value from presetn and not from rst_core_n.
Otherwise clk_core and pclk may each stop outside their own reset, and every bound then counts from the restart.

A core reset empties the pipeline and both holding registers, discards every detection in flight, drops llr_valid,
ch_ready, vec_ready and pri_ready, discards a partial coefficient entry, and clears the core's error flags and the
counters. The SRAM contents, the APB registers and the core's copy of the port enables (VEC_EN and CH_EN of the last
control word that the core received) are kept. Words accepted up to the third edge after the fall are taken as usual
and then meet the reset (Requests that meet). An LLR word that llr_valid presents up to the third edge after the fall
is a valid word, and no LLR word follows it until a detection that started after the reset has run its full latency.
No west port accepts a word while the core is in reset or in the first cycle after the synchronized reset ends,
because the readies are registered.

An APB reset clears CTRL to its reset value and the APB side of both handshakes, and leaves the core and its detections
running. prdata and pslverr are zero while the synchronized APB reset is active, from the second pclk edge after
presetn falls to the second edge after it rises (counted as for rst_core_n). An APB transfer may start at the first
pclk edge at which presetn is seen high, so its setup phase is sampled at the second edge, where the synchronized reset
ends. presetn is also synchronized to clk_core. From the third clk_core edge after presetn falls until the core sees it
high again, the core's copy of the port enables holds the CTRL reset value, and the core takes no control word. The
readies follow the enables at one from the fourth edge. When both resets are asserted, as at power-up, the core's copy
therefore holds the CTRL reset value when either reset ends.

The core takes no control word while it is in reset. A word launched during a core reset, or still in flight when it
starts, is taken after the reset ends, at the fourth edge after the rise at the earliest. Until then the readies follow
the enables that the core held before the reset. A word taken at the fourth edge acts on the readies from the fifth,
so ch_ready and pri_ready at the fourth edge still follow the earlier enables. A port whose disabling control word
reached the core before a core reset therefore stays disabled across it, unless CTRL is written in the meantime.

After either reset ends the control word is sent to the core again, and STATUS.CTRL_PENDING stays set until the core
has acknowledged it. On a core reset the core sets a flag that only a newly received control word clears. The flag is
synchronized to pclk, and the APB side sends the control word while the flag is set and no word is in flight, so a
core reset too short for pclk to see is followed by a word as well. The word carries CTRL as it stands when it is
launched, which is the value that the core already holds unless CTRL was written after the last word was launched.

Requests that meet
------------------

Where two requests can meet on one address or resource, the tables give the outcome, or state that the order is free.
Edge E is the clk_core edge that accepts the first word named. The last column names the runs of the testbench
(Verification, Runs) in which the case occurs, and says where none reaches it.

Memories
~~~~~~~~

Each coefficient bank and each vector buffer macro is a single-port SRAM, so it takes one read or one write a cycle.

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - requests
     - outcome
     - runs
   * - A vector word at edge E and beat 3 of an entry of the same bank at edge E, of the same tone or another
     - The vector reads the bank in the cycle after E and gets the old entry. The entry is written one cycle later,
       and ch_ready stays low until it has been written.
     - bankswitch, gaps with bankswitch (beats marked ``same cycle``)
   * - A vector word at edge E and beat 3 of an entry of the other bank at edge E
     - Both banks are accessed in the cycle after E, one read and one write.
     - none forces it. Bank 1 is loaded while bank 0 is read in bankswitch, in cycles that are not checked
   * - A vector word at edge E and beat 3 of an entry of its tone and bank at edge E-1 or earlier
     - The entry is written before the read, and the detection uses the new entry.
     - bankswitch (with idle cycles between), not at edge E-1
   * - A second-pass vector held for its priors and a new entry of its tone and bank, beat 0 accepted from edge E+1
     - The detection uses the entry as read in the cycle after E, however long the priors take.
     - bankswitch, gaps with bankswitch
   * - Two accesses to a vector buffer entry
     - Only a vector word accesses the buffer, once, in the cycle after its acceptance: a first pass writes its y and a
       second pass reads y. Vector words are at least one vector period apart, so two accesses never meet, and a read
       and a write of one entry never fall in one cycle. A second pass reads the y of the last first pass of its slot and
       tone that was accepted before it, including one accepted at the third edge after rst_core_n falls.
     - workload (four slots), pass2. The reset case at the third edge: none

Ports and detections
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - requests
     - outcome
     - runs
   * - A second-pass vector word and its priors word at one edge
     - Both are taken, and the detection starts from that edge.
     - pass2 (same-cycle pairs), gaps with pass2
   * - A priors word before its second-pass vector
     - The priors word is held, and the vector word completes the detection. vec_ready needs the start permission.
     - pass2, gaps with pass2, workload
   * - A second-pass vector word before its priors word
     - The vector is held, vec_ready stays low, and pri_ready is high only in cycles in which the detection could start
       at once.
     - pass2, gaps with pass2
   * - A priors word and a first-pass vector word at one edge, with no vector held
     - Both are taken. The first pass starts, and the priors word is held for the next second-pass vector. The order is
       free.
     - pass2 (priors held over first passes)
   * - A later vector word while a second-pass vector waits for its priors
     - Not taken until the held vector's priors word has been accepted.
     - pass2, reset
   * - The next vector word while the previous detection's context is built (cycles 0 to 11), distributed to
       ``mdet_output`` (cycles 10 to 20) or fed to ``mdet_engine`` (to cycle 246)
     - Not taken. vec_ready stays low until a detection could start on its fixed lead, one vector period (225 cycles)
       or more after the previous start. Each detection's build, transfer and table words run inside its own lead,
       and never meet those of another.
     - every run, by the assertions of the specification (Buses), workload (starts exactly 225 cycles apart), pass2
   * - Two detections of one parity
     - They start at least two vector periods (450 cycles) apart, so the younger one writes the context and its copies
       after the older one's LLR word.
     - every run, by the copy assertion in ``mdet_output``, workload, pass2 (neighbours unlike each other)
   * - LLR words of two detections
     - At least one vector period apart, in the order of their starts.
     - every run

Registers and resets
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - requests
     - outcome
     - runs
   * - A CTRL write and a core reset at one time, or a CTRL write during a core reset
     - The write completes in its first access cycle and CTRL takes the value. Its control word reaches the core
       before the reset or after it, at the fourth edge after the rise at the earliest, and the core keeps its earlier
       enables until then.
     - apb (each parity, the reset 0 to 24 clk_core cycles after the access phase starts, and writes during a
       500-cycle reset)
   * - A CTRL read during a core reset
     - Completes at once with the APB side's value.
     - apb (each parity)
   * - A STATUS read during a core reset
     - Completes at once. CORE_RESET is set, and bits 1, 3 and 4 come from the last snapshot from before the reset.
     - apb
   * - An ERROR write during a core reset
     - Completes at once. The core's flags were cleared by the reset, and the clear reaches the core with the control
       word sent after it.
     - none
   * - A CTRL access in the first pclk cycle after rst_core_n rises
     - Completes normally, and a read returns the APB side's value. A write in the pclk cycle in which the control
       word is sent again goes out as a further word, so the core ends with the written value.
     - apb (two reads, 22 writes over reset lengths of 3 to 24 cycles)
   * - A CTRL access while presetn falls
     - An access whose access phase is sampled at or before the second pclk edge after the fall completes normally.
       After that edge prdata and pslverr read zero and writes are lost, and CTRL reads 3 after the reset.
     - apb (an APB reset with a CTRL write and with a CTRL read in flight, each parity)
   * - An APB access in the first cycle after an APB reset
     - The setup phase may lie between the first and the second pclk edge that sample presetn high, and the access
       completes normally. A read of STATUS bits 1, 3 and 4, ERROR or a counter returns zero (Registers).
     - apb starts its setup phase one pclk cycle later, after the second edge. The earliest cycle: none
   * - A CTRL write in the pclk cycle in which a control word is launched
     - The write is sent as a further control word.
     - apb, and the planted fault ``ctrl_write_lost``
   * - A framing or modulation event in the core cycle in which a clear arrives
     - The flag is set.
     - none
   * - Both resets at power-up, released in either order
     - Each side resets. The core's copy of the port enables holds the CTRL reset value from the third clk_core edge
       with presetn low, so it is known when either reset ends.
     - every run (rst_core_n released first), the four-state check on the netlist

Core reset in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 48 20

   * - port
     - outcome
     - runs
   * - channel load
     - A partial entry is discarded, and the assembly expects beat 0. An entry whose beat 3 was accepted up to the
       third edge after the fall is written, except when a vector word of the same bank was accepted at that third
       edge too. The read then goes first, and the reset discards the waiting entry.
     - framing (resets after beat 1 and after beat 3), gaps with framing. The third-edge cases: none
   * - vectors
     - A held second-pass vector is dropped and STATUS.VEC_HELD clears. Every detection in flight is discarded with no
       LLR word. A first-pass vector word accepted at the third edge after the fall is discarded too, but it still
       writes its y to the vector buffer.
     - reset (a first pass in flight, a second-pass vector held, a second pass in flight), apb (words held over
       resets). The third edge: none
   * - priors
     - A held priors word is dropped and STATUS.PRI_HELD clears.
     - reset, apb
   * - LLRs
     - llr_valid is low from the third edge after the fall. A word presented before that edge is valid, and the next
       word belongs to a detection that started after the reset.
     - reset (no word after a reset). A word within three cycles of the fall: none
   * - any west port, the first cycle after the reset
     - A word offered from inside the reset is taken at the fifth edge after the rise (channel beats and priors words)
       or the sixth (vector words), when the port is enabled.
     - reset, framing, apb
   * - any west port disabled through CTRL
     - Its ready stays low through the reset and after it while CTRL keeps the port disabled (Resets).
     - apb, from 30 pclk cycles after the reset. The cycles before: none
   * - a context being built or distributed
     - The detection is discarded with the others in flight. The first detection after the reset has parity 0 and
       writes every field of its copies before it reads them.
     - reset (resets in the build, cycle 7 of the last detection). During the transfer: none

An APB reset alone in mid-traffic leaves every detection running and every held word in place. The core's copy of the
port enables takes the CTRL reset value at the third clk_core edge after presetn falls, so the ready of a port disabled
through CTRL is high from the fourth edge, and the port takes words from the fifth. The apb run makes such a reset
with detections in flight.

Scan
----

In scan mode (scan_en high) the flip-flops form sixteen chains from scan_in to scan_out, shifting on the rising edge.
Chain 15 holds the pclk flip-flops and stays in the top level. Chains 0 to 14 hold the clk_core flip-flops, and each
passes through a segment in each of the three levels. The chains invert (the scan flip-flops
have only an inverted output), and each chain's length and inversion count are given in the build's scan report.
