Dulcimer-MDET detector slice
============================

The slice is a soft-output MIMO detector for four spatial streams, taken as eight real-valued layers. It receives the
sorted and regularized triangular channel factor R from the channel processor, one received vector per detection, and
for the second detection pass one word of prior LLRs from the decoder. For every vector it emits one word of 24
extrinsic LLRs in stream order. The detection follows Section IV of "ORVD-Trellis based MIMO Detection" (Auras, Leupers,
Ascheid) with four paths per node, the squared Euclidean metric of its eq. (5), and optimized hybrid enumeration in the
path completion. QPSK, 16-QAM and 64-QAM are supported.

The top module is ``mdet``. It is implemented on ASAP7 at 1.0 GHz in three levels: the top ``mdet`` with the input
stage, the registers and the four SRAM macros, and the hardened partitions ``mdet_engine`` and ``mdet_output`` (Levels).
The ports, word layouts and registers are given in the interface description (Dulcimer-MDET interface).

RTL freeze: the RTL of commit 2aa262b was frozen for the flat implementation. The three-level revision changes it,
because detailed routing of the flat slice does not fit a working session (runs route-1 to route-4), because signoff-1
measured a stage slack spread of 433 ps in the lanes and chain, and for findings R12 to R14 of the design review
(Dulcimer-MDET design review). The RTL of the three-level revision was frozen at commit eb2761e, from which runs place-10 to
top-route-4 are built. Commit c023a85, the last change to ``rtl/``, repairs two of its crossings (Resets), and every
level of route-10 on is built from it. A later RTL change needs a reason from a
report, a review finding or a failing test, stated in its commit.

Number formats and arithmetic
-----------------------------

The reference model (``model/mdet_model.py``) implements this section bit for bit. Every value is an integer.

Layers and symbols
~~~~~~~~~~~~~~~~~~

Layers are numbered 1 to 8 in detection order from the bottom of R. Sorted stream s (0 to 3) owns layer 2s+1, which
carries the in-phase bits, and layer 2s+2, which carries the quadrature bits. Detection starts at layer 8.

A layer carries M amplitude levels with K bits each:

============ === === ===============
modulation   M   K   code in vector
============ === === ===============
QPSK         2   1   0
16-QAM       4   2   1
64-QAM       8   3   2 (3 is taken as 64-QAM and flagged)
============ === === ===============

Symbol index m runs from 0 to M-1 and has amplitude a(m) = 2m - (M-1), so a lower index is a lower amplitude. The bit
label of index m is the Gray code m XOR (m >> 1), K bits wide, with b0 as its most significant bit. This is the
constellation mapping of IEEE Std 802.11-2020, Section 17.3.5.8 (Subcarrier modulation mapping), applied to each axis.

Channel factor
~~~~~~~~~~~~~~

A coefficient entry holds 16 signed 12-bit coefficients c[0] to c[15]. With 0-based sorted streams s < s' and the pair
number q counted in the order (0,1), (0,2), (0,3), (1,2), (1,3), (2,3), the entries of R are:

============================ ======================
entry                        value
============================ ======================
r(2s+1, 2s+1), r(2s+2, 2s+2) c[s]
r(2s+1, 2s+2)                0
r(2s+1, 2s'+1)               c[4+2q]
r(2s+1, 2s'+2)               c[5+2q]
r(2s+2, 2s'+1)               -c[5+2q]
r(2s+2, 2s'+2)               c[4+2q]
============================ ======================

All entries below the diagonal are zero. The diagonal is expected to be positive. The products of every coefficient
with the odd magnitudes 1, 3, 5 and 7 are exact 15-bit signed values, and every product r(k,n) a(m) is one of them, or
its negation.

Residuals and metrics
~~~~~~~~~~~~~~~~~~~~~

A path has fixed the symbols of layers n to 8 and carries the residuals e(k) = y(k) - sum over j >= n of r(k,j) x(j) for
each unfixed layer k < n. A residual is 18 bits signed and never overflows, because \|y(k)\| <= 2048 and at most seven
products of at most 14,336 are subtracted (102,400 < 131,072).

Fixing layer n with symbol index m adds the layer metric

    d = min(65535, floor(e'^2 / 256)) with e' = e(n) - r(n,n) a(m)

and the prior term p(n,m). A path metric is 16 bits unsigned and saturating: the new metric is
min(65535, metric + d + p(n,m)). Every addend is non-negative, so saturating at each step gives the same value. Only
\|e'\| < 4096 can give d < 65535, so the squarer needs 12 bits of magnitude.

Priors
~~~~~~

A prior L is a 6-bit two's complement LLR, log P(b=0)/P(b=1), so a negative prior favours a one. Priors are taken from
the priors word in stream order and moved to layer order by the tone's stream order. For layer n and bit b the hard
decision is h(n,b) = 1 where L < 0, else 0, and the scaled magnitude is

    s(n,b) = floor(\|L\| * ns / 16)

with the tone's 12-bit unsigned noise scale ns (\|L\| <= 32, so s <= 8190). The prior term of symbol index m on layer n
is the sum of s(n,b) over the bits b whose label bit differs from h(n,b). It is at most 24,570. It differs from the
paper's c^T lambda by a constant per layer, which cancels in every comparison and in every LLR. In a first pass every
prior is zero.

Top layers
~~~~~~~~~~

For n = 8 and n = 7 and every m < M, the metric u(n,m) = min(65535, d + p(n,m)) is formed with e = y(n) (note that
r(7,8) is zero). T(n) is the list of the four best symbol indices by (u(n,m), m) ascending. Entries past M are invalid,
so QPSK has two valid entries.

- Layer-8 paths, one for each node m < M and rank l: x(8) = a(m), x(7) = a(T(7)[l]), metric
  min(65535, u(8,m) + u(7,T(7)[l])), valid when T(7)[l] is. They go to path completion as paths of node (8, m).
- Layer-7 source paths, one for each node m < M and rank l: x(7) = a(m), x(8) = a(T(8)[l]), metric
  min(65535, u(7,m) + u(8,T(8)[l])), valid when T(8)[l] is. They are the source paths of stage 7.

Both carry the residuals of layers 1 to 6.

Path reduction
~~~~~~~~~~~~~~

Stages t = 7 down to 2 each take 32 source paths S(m,l) of layer t (node m, rank l) and form the candidates C(m',m,l)
for m' < M: S(m,l) extended by x(t-1) = a(m'), valid when S(m,l) is, with the metric of fixing layer t-1.

- The incoming list of node m' of layer t-1 holds the four best valid candidates with that m', ordered by the key
  (metric, m, l). They become the source paths S(m',l') of stage t-1, with l' the rank.
- The outgoing list of node m of layer t holds the four best valid candidates with that m, ordered by the key
  (metric, m', l).

Invalid candidates come after every valid one, so a list can hold fewer than four valid paths. The keys are total
orders, so a list does not depend on the order in which candidates reach it. The outgoing paths of stages 7 to 3 go to
path completion as paths of node (t, m). Stage 2's outgoing paths are complete paths of node (2, m), and its incoming
paths are complete paths of node (1, m').

Path completion
~~~~~~~~~~~~~~~

A path whose highest unfixed layer is n fixes layers n, n-1, down to 1 in turn. At layer n, with residual e = e(n):

1. The nearest symbol index c is the number of k in 1 to M-1 with e > r(n,n)(2k - M). A residual on a threshold goes to
   the lower index.
2. The prior-sign neighbour set holds the index whose label equals h(n,0..K-1) and the K indices whose labels differ
   from it in one bit. The neighbour index a is the member other than c that is nearest to c, the lower index on a tie.
   The set has K+1 members, so a always exists.
3. For i in (c, a), v(i) = min(65535, d(e - r(n,n) a(i)) + p(n,i)). The lower v wins, the lower index on a tie.
4. The metric becomes min(65535, metric + v(w)), and every residual k < n becomes e(k) - r(k,n) a(w).

LLR computation
~~~~~~~~~~~~~~~

For layer t and node m < M, N(t,m) is the lowest metric of the valid complete paths of node (t,m), or 65535 if there is
none. For bit b of layer t, N1 and N0 are the lowest N(t,m) over the nodes whose label bit b is one and zero. The
extrinsic value in metric units is

    E = N1 - N0 - g with g = s(t,b) where L >= 0, else -s(t,b)

and the output LLR is the 6-bit value min(31, max(-32, floor((E * rcp + 32768) / 65536))), rounded half up, with the
tone's 12-bit unsigned reciprocal noise scale rcp. The channel processor supplies rcp = round(2^20 / ns), so
ns must lie between 257 and 4095.

Layer 2s+1 gives the stream's fields 0 to K-1 and layer 2s+2 its fields K to 2K-1. Sorted stream s is original stream
order[s]. Original stream p takes the lowest sorted stream s with order[s] = p, and its fields stay zero if there is
none. Fields 2K to 5 of every stream are zero.

Units
-----

=============== ================= ============ =====================================================================
unit            module            level        function
=============== ================= ============ =====================================================================
input stage     mdet_input,       mdet         west handshakes and holding registers, entry assembly, the four SRAMs,
                mdet_context                   two vector contexts indexed by parity
feed            mdet_feed         mdet         lane constants and table bus to the stage engine, start permission,
                                               busy flag
distribution    mdet_distribute   mdet         distribution bus to the output stage, through the stage engine
registers       mdet_regs         mdet         APB3 slave on pclk, control and snapshot handshakes
stage engine    mdet_engine       mdet_engine  the sequencer (mdet_seq, mdet_timer), LANES metric lanes (mdet_lane)
                                               in LANES/4 lane groups (mdet_group), and the best-four selection with
                                               its lists and source store (mdet_select, mdet_sort, mdet_list), and
                                               the feed-through of start and the distribution bus
output stage    mdet_output       mdet_output  the chain constants (mdet_chain_const), LANES/8 completion chains of
                                               six positions (mdet_chain) and the LLR unit (mdet_llr)
timeline        mdet_timeline     every level  one age counter for each parity, counted from the start
wrappers        mdet_sram_coef,   where used   SRAM macros, library clock gate, two-stage synchronizer
                mdet_sram_vec,
                mdet_clock_gate,
                mdet_sync
=============== ================= ============ =====================================================================

LANES is 8 (see Size). It is the default of both partitions, which the top instantiates without parameters, and a
local parameter of ``mdet``. The stage engine then has two lane groups of four lanes, and there is one completion chain.

Levels
~~~~~~

The top ``mdet`` holds the input stage with its SRAMs and both vector contexts, the feed and distribution units, the
registers and the synchronizers. The two hardened partitions, ``mdet_engine`` and ``mdet_output``, sit east of it in
that order. The contexts stay in the top, and each partition receives only the fields it reads, over narrow registered
buses (Buses).

Every partition input and output has a register beside its pin, with nothing but buffers between pin and register.
clk_core, scan_en and the scan segment ports are the exceptions, and so is reset_core_n of ``mdet_output`` (below). On
the top's side every signal into a partition leaves a register, so a path between levels runs from register to
register over wire alone, and each level closes against its own port budgets. The partitions tie their scan_out ports
low in the RTL, and the flow stitches a segment of each of chains 0 to 14 into every level.

``mdet_engine`` routes on M2 to M6, because its global route on M2 to M5 overflowed in 11,840 gcells over the
selection and the die leaves no room to widen it (run grt-5). The top may then cross the engine on M7 alone, and
every east-west signal between the top's input region and ``mdet_output`` except the synchronized core reset passes
through the engine as a registered feed-through: start, start_par and the distribution bus. Each bit is registered
beside its west pin and again beside its east pin, and the engine reads none of the bus.

The output of the top's core reset synchronizer drives the reset_core_n pin of each partition directly. ``mdet_engine``
registers it beside the pin. ``mdet_output`` registers it there as well and also takes it through gates into the reset
of its LLR unit (Resets), so that pin has a budget of its own (Dulcimer-MDET integration, Boundary timing).

Each partition keeps its own copy of the detection timeline (``mdet_timeline``), fed by start and its parity through
its pin registers, and takes every event of its own from it. No other strobe crosses a level. The engine's start
register is high in cycle 1 and its age A falls in the top's cycle A+1. ``mdet_output`` takes start from the engine's
east pins, so its start register is high in cycle 3 and its age A falls in cycle A+3.

=============== ==================== ====== ====== =====================================================
partition       group                in     out    ports
=============== ==================== ====== ====== =====================================================
mdet_engine     control              3             reset_core_n, start, start_par
mdet_engine     lane constants       128           lane_constants
mdet_engine     table bus            189           table_valid, table_field[1:0], table_data[185:0]
mdet_engine     distribution bus     261           dist_valid, dist_par, dist_field[2:0], dist_data[255:0]
mdet_engine     chain record                133    chain_valid, chain_par, chain_layer[3:0],
                                                   chain_node[2:0], chain_metric[15:0], chain_res[107:0]
mdet_engine     list heads                  130    s2_valid, s2_par, s2_metric[127:0]
mdet_engine     start feed-through          2      start_out, start_par_out
mdet_engine     distribution bus            261    dist_valid_out, dist_par_out, dist_field_out[2:0],
                feed-through                       dist_data_out[255:0]
mdet_engine     scan                 16     15     scan_en, scan_in[14:0], scan_out[14:0]
mdet_engine     total                597    541    1,138 signal pins, and clk_core
mdet_output     control              3             reset_core_n, start, start_par (reset_core_n from the
                                                   top's synchronizer, start and start_par from the
                                                   engine's start_out and start_par_out)
mdet_output     chain record         133           as mdet_engine's outputs
mdet_output     list heads           130           as mdet_engine's outputs
mdet_output     distribution bus     261           dist_valid, dist_par, dist_field[2:0], dist_data[255:0], from
                                                   the engine's dist_*_out
mdet_output     LLRs                        154    llr_valid, llr_data[143:0], llr_tag[8:0]
mdet_output     scan                 16     15     scan_en, scan_in[14:0], scan_out[14:0]
mdet_output     total                543    169    712 signal pins, and clk_core
=============== ==================== ====== ====== =====================================================

Both partitions stay below the architecture's 1,200 signal pins. The feed-through adds 524 pins to the engine, which
would then have 1,266, so the stage-2 list heads leave it in two beats of 128 bits in place of one of 256. That saves
128 pins at no cost in time, because the LLR unit feeds its minimum tree one layer a cycle anyway (Chain and LLR
unit). The lane constants and the chain record are read or written every cycle of a stage, and halving either would
stretch the stage.

The chain record leaves the engine from the selection's last registers. The list heads leave from output registers
that are loaded in two consecutive cycles once a detection: the heads of layer 1 (s2_metric[m*16 +: 16] for symbol m)
with s2_valid and s2_par, and those of layer 2 in the next cycle with s2_valid low. The stage-2 lists take no merge
until the next detection's first issue, so they hold the heads through both beats. In the list heads an empty list
reads as 65535.

Buses
~~~~~

Three buses carry context fields from the top into the partitions. Each is driven by registers of the feed or the
distribution unit, which form its words from the contexts on their own copies of the timeline.

The lane constant bus (128 bits) carries, for lane j of a group, the symbol valid bit at [32j+31], the product
r(n,n) a(m) as a 16-bit signed value at [32j+30:32j+15] and the prior term p(n,m) at [32j+14:32j]. The feed forms
the word three cycles ahead of issue, and the engine's input register and the lane group's own copy follow.

The table bus carries a valid bit, a 2-bit field index and 186 data bits into the stage engine's only context copies,
which hold one detection at a time:

===== ============================= =========================================================================
field content                       bits (lowest first)
===== ============================= =========================================================================
0     column table, slots 0 to 2    each slot 62 bits: four products of the coefficient, negate, zero
1     column table, slots 3 to 5    as field 0
2     top-layer metrics, low part   top_metric[185:0]
3     top-layer fields, rest        top_metric[255:186] (70), y of layers 1 to 6 (72), top_list (32),
                                    modulation (2), zeros (10)
===== ============================= =========================================================================

Column table slot j holds r(n-1-j, n) for n = 7 - k at stage k of the drain (k = 0 for stage 7). top_metric and
top_list have the context's layouts (Vector context). Fields 2 and 3 are sent in cycles 12 and 13 of a detection, and
fields 0 and 1 of drain stage k in cycles 14+36k and 15+36k. The engine writes a field at the edge that ends the cycle
in which its input register holds it, so the top-layer fields are whole from cycle 15 and the column table of stage k
from cycle 17+36k, the first cycle of the drain's stage k, one cycle before the drain first reads it. The next table
arrives after the drain, the narrow pickup and the full pickup's copy have read the last one.

The distribution bus carries a valid bit, the parity, a 3-bit field index and 256 data bits into ``mdet_output``. It
loads both parities' chain constants and the LLR unit's per-vector fields, one transfer of eight beats for each
detection:

===== ==========================================================================================================
field bits (lowest first)
===== ==========================================================================================================
0     diagonal terms of c[0], c[1] and c[2], 85 bits each: the four products, \|r\| (12 bits), \|3r\| (13 bits)
1     products of c[4] and c[5] (60 bits each), neighbour tables of layers 1 to 5 (24 bits each), modulation
2     products of c[6], c[7], c[10] and c[11]
3     prior terms of layers 1 and 2, 120 bits each
4     prior terms of layers 3 and 4
5     prior terms of layers 5 and 6
6     neighbour table of layer 6, signed priors of layers 1 to 4 (180 bits), rcp, order, tag, modulation
7     signed priors of layers 5 to 8 (180 bits)
===== ==========================================================================================================

The transfer leaves the top in cycles 10 to 17 of its detection (fields 0 to 7), with the detection's parity. The stream
fields of the context are complete from cycle 9, so the words are formed from cycle 9 on. The engine's west registers
hold the beats in cycles 11 to 18, its east registers in cycles 12 to 19, and ``mdet_output``'s input registers in
cycles 13 to 20. ``mdet_output`` writes field k at the edge that ends cycle 13+k. Fields 0 to 6 are whole from cycle 20,
one cycle before the detection's first path enters the chain in cycle 21. Field 7 (signed priors of layers 5 to 8) is
whole from cycle 21, and only the LLR unit reads it, from the finish in cycle 258. Each field of each parity has its own
clock gate. The bus carries one transfer a period, and the next detection of the same parity writes the copy in its own
cycles 13 to 20, 450 cycles or more later, after the older detection's LLR word.

The following checks run in every simulation and are left out of synthesis:

=================== =======================================================================================
unit                assertion
=================== =======================================================================================
mdet_output         a parity's copy holds all eight fields when its detection's first path enters the chain,
                    and no field of it is written from then until twelve cycles after finish, the LLR unit's
                    last read
mdet_select         the column table of a drain stage is whole at the drain's first read and is not written
                    during that stage's reads, and the top-layer fields are whole at the drain's first read and
                    are not written until the drain's last stage has read them
mdet_distribute     no transfer starts while the bus carried a beat in the cycle before, and no detection starts
                    while a transfer runs
mdet_output         no transfer starts at the input registers while they held a beat in the cycle before
mdet_feed           a column table and a top-layer field never meet on the table bus, and every start had
                    start_allow in the cycle before
=================== =======================================================================================

The planted faults ``tests/faults/ctx_incomplete.patch``, ``ctx_overwrite.patch``, ``ctx_table_late.patch``,
``bus_restart.patch`` and ``bus_feedthrough_early.patch`` each make the bench fail on one of these assertions.

Stage engine
~~~~~~~~~~~~

A stage (t = 7 down to 2) forms the 256 candidates of its 32 source paths in 256/LANES = 32 issue cycles, followed by
four idle cycles, 36 cycles in all. The issue cycles fall into four quarters of eight cycles. In quarter q, lane group g
serves source node 2q+g. In each of the first four cycles of the quarter it extends one of the node's paths (ranks 0 to
3 in turn) by symbols 0 to 3, one symbol a lane, and in the last four cycles by symbols 4 to 7. Symbols above M-1 and
invalid source paths issue as invalid candidates, and every modulation runs the same schedule.

A lane reads its source path from the source store in the issue cycle, through a read select registered in the cycle
before, and returns its candidate's metric two cycles after issue. The four candidates of a group are sorted by
validity and metric, keeping lane order for equal keys, and merged into the outgoing list of their source node. An
outgoing list thus merges four new candidates a cycle. The incoming list of symbol m' merges two, one from each group.
Every merge is a one-cycle loop on the keys given in Path reduction, and a list is complete four cycles after the last
issue that feeds it. The incoming lists of symbols 0 to 3 take their last candidates in issue cycle 27 and those of
symbols 4 to 7 in cycle 31. The four idle cycles let the lane and merge pipeline finish them before the next stage's
pickup reads them.

The narrow pickup reads one rank of four incoming lists a cycle. It writes each winner's valid bit, metric and tag to
the source store, and a cycle later the residual of the layer that the next stage extends. The full pickup then forms
the winner's other residuals as its source path's residuals minus the broadcast products, and writes them to the store
bank of its stage (bank A for stages 7, 5 and 3, bank B for stages 6 and 4). No candidate's residuals are stored. For
stage 7 both pickups take the layer-7 source paths from the top-layer lists.

The drain reads the outgoing lists of stages 7 to 3, one path a cycle and 32 paths a stage. It completes each path's
residuals of layers 1 to 6 from its source path and the broadcast products and hands the record to the chain three
cycles after the read. Its first stage sends the 32 layer-8 paths from the top-layer lists. Stage 2 sends nothing to
the chain. The heads of its lists are the node minima of layers 2 and 1, and they go to the output stage in two
beats once the lists are complete (Levels).

The sequencer keeps one timeline for each parity, counted from the engine's start, and takes every event of the
engine from it. The per-symbol constants of the current layer (the products r(n,n) a(m) and the prior terms) arrive
on the lane constant bus. Each lane group keeps its own registered copy of them and of the issue enable, marked to be
kept through synthesis, so that the broadcast leaves from a register next to each group. The column table and the
top-layer fields arrive on the table bus.

Chain and LLR unit
~~~~~~~~~~~~~~~~~~

The chain has six positions, for layers 6 down to 1, of four register stages each: the nearest symbol and its
prior-sign neighbour, the two symbol errors, the two layer metrics, and the choice with the update of the metric and
residuals. Every path passes all six positions and leaves exactly 24 cycles after it enters. Each position reads the
constants of the path's parity from one shared register copy (``mdet_chain_const``), which the distribution bus
loads. A parity selection is made one stage before its use and registered beside the path, so that no stage starts
from a parity multiplexer:

=======  ==========================================================================================
stage    registered beside the path for the next stage
=======  ==========================================================================================
1        the four diagonal products and the modulation of the path's parity
2        the prior terms of the low and the high candidate
4        the next position's search bounds, neighbour table and modulation, and the winner as its
         sign and one-hot product index (parity and magnitude) for the next position's cancellation
=======  ==========================================================================================

The LLR unit keeps, for each parity, the lowest metric of each label bit value of layers 3 to 8 as paths leave the
chain, and takes the node minima of layers 1 and 2 from the stage-2 list heads, one layer a cycle as their beats arrive.
From the finish cycle it works through twelve slots, each one bit of a layer n and of layer n+4. It subtracts the signed
prior, rescales by the reciprocal noise scale, rounds, saturates and writes the fields in stream order. llr_valid rises
15 cycles after the finish cycle. The capture register holds each path's entry group (parity and layer) already decoded,
the first slot's read select and prior are decoded from the finish inputs apart from the later slots, and the read cycle
forms the difference with one carry-save row and one subtraction. Its per-vector fields (signed priors, modulation, rcp,
stream order and tag, for both parities) are registers of ``mdet_output`` that the distribution bus loads.

Vector context
~~~~~~~~~~~~~~

The input stage keeps two contexts, one for each parity of the detection count. Every field is a register. Only the
feed and the distribution unit read them, and the partitions get their fields over the buses. The context build takes
cycles 0 to 11 of the schedule. The stream fields (prod, prior, neighbour, gval, y, modulation, rcp, order and tag)
are complete from cycle 9, top_metric from cycle 10 and top_list from cycle 12. A context is overwritten only from the
next start of its parity, which is at least two vector periods (450 cycles) later, while a detection reads its context
until cycle 246, its last lane constant word.

================ ====== ==========================================================================================
field            bits   content (index order, lowest first)
================ ====== ==========================================================================================
prod             960    c[i] times 2j+1 for magnitude j = 0 to 3, 15 bits signed, at [(4i+j)*15 +: 15]
prior            960    p(k,m) for layer k = 1 to 8 and symbol m = 0 to 7, 15 bits, at [((k-1)*8+m)*15 +: 15]
neighbour        144    neighbour index a of nearest index c for layer k = 1 to 6, at [((k-1)*8+c)*3 +: 3]
gval             360    signed prior g(k,b) for layer k = 1 to 8 and bit b = 0 to 2, 15 bits, at [((k-1)*3+b)*15 +: 15]
y                72     y(k) for layer k = 1 to 6, 12 bits signed, at [(k-1)*12 +: 12]
top_metric       256    u(7,m) at [m*16 +: 16] and u(8,m) at [(8+m)*16 +: 16]
top_list         32     T(7)[l] at [l*4 +: 4] and T(8)[l] at [(4+l)*4 +: 4], each {valid, index}
modulation       2      0, 1 or 2 (a reserved code 3 is stored as 2)
rcp              12     reciprocal noise scale
order            8      stream order
tag              9      {pass, slot, tone}
================ ====== ==========================================================================================

Path record
~~~~~~~~~~~

Paths travel between the stage engine, the chain and the LLR unit as records of a valid bit, the parity, the layer t of
the path's node (3 to 8 into the chain, 4 bits), the node's symbol index (3 bits), the 16-bit metric and the residuals
of layers 1 to 6 (18 bits each, layer k at [(k-1)*18 +: 18]). A path entering the chain with node layer t has fixed
layers t-1 and up, so the chain positions of layers t-1 to 6 pass it unchanged.

Schedule
--------

Every detection follows one fixed timeline, whatever its modulation and pass, and a started detection is never
stalled. Cycles are counted in clk_core edges from the edge that accepts the completing word (edge 0), and an event in
cycle k lies between edges k and k+1. The start register of the top is high in cycle 0, and the partitions' start
registers in cycle 1. A vector reads its coefficient entry in the cycle after its own word is accepted, which is cycle
0 when the vector word completes the detection. In the same cycle a first-pass vector writes its y to the vector
buffer, and a second-pass vector reads its y from it.

============================================================================= ========= ===============
step                                                                          cycles    in cycles
============================================================================= ========= ===============
context build                                                                 12        0 to 11
distribution transfer leaving the top                                         8         10 to 17
distribution transfer at mdet_output's input registers (copy whole from 21)   8         13 to 20
top-layer fields on the table bus                                             2         12 and 13
column table of drain stage k on the table bus                                2         14+36k, 15+36k
lead to the first issue of stage 7                                            38        0 to 37
stages 7 to 2, each of 32 issue and 4 idle cycles                             6 x 36    38 to 253
stage-2 lists complete (last issue 249, lane and merge pipeline)                        253
drain of the layer-8 paths                                                    32        17 to 48
layer-8 paths into the chain, at mdet_output's input registers                32        21 to 52
outgoing paths of stages 7 to 3 into the chain (19 cycles behind the lanes)   5 x 32    57 to 232
chain, every path                                                             24        45 to 256 (exits)
stage-2 list heads at mdet_output's input registers, layer 1 and layer 2      2         256 and 257
finish                                                                        1         258
LLR unit to llr_valid                                                         15        259 to 273
latency, to the edge that samples the LLR word                                274       edge 274
============================================================================= ========= ===============

The chain sets the latency. Its last path enters in cycle 232 and leaves in cycle 256, the LLR unit folds it into its
minima two cycles later, and the finish follows in cycle 258. The heads of layer 1 reach ``mdet_output`` in cycle 256
and those of layer 2 in cycle 257. The LLR unit writes their label minima at the edges that end cycles 258 and 259,
and its slots read them from cycles 264 and 267. llr_valid rises 15 cycles after the finish, in cycle 273, which the
testbench samples at edge 274. Every modulation and pass has this latency.

Each level derives its events from its own copy of the timeline, with ISSUE = 256/LANES and PERIOD = ISSUE + 4:

============== ============== ======= ========================================================================
level          constant       value   meaning
============== ============== ======= ========================================================================
mdet           FIELD_AGE      11      top-layer fields formed in cycles 11 and 12
mdet           TABLE_AGE      13      column table of drain stage k formed in cycles 13+36k and 14+36k
mdet           LANE_AGE       37      lane timer kicked at 33, three cycles ahead of the first issue (cycle 38)
mdet           END_AGE        273     timeline ends with the LLR word; busy while a timeline runs
mdet_engine    CONTEXT_AGE    12      selection clock opened from age 11 (cycle 12)
mdet_engine    DRAIN_AGE      16      first drain cycle (cycle 17), when the first column table is whole
mdet_engine    NARROW_AGE     33      ISSUE + 1, first narrow pickup (cycle 34)
mdet_engine    FULL_AGE       35      ISSUE + 3, first full pickup (cycle 36)
mdet_engine    LANE_AGE       37      ISSUE + 5, first issue (cycle 38)
mdet_engine    S2_AGE         253     LANE_AGE + 5 PERIOD + ISSUE + 4, list heads read (cycle 254)
mdet_engine    END_AGE        255     S2_AGE + 2
mdet_output    CONTEXT_AGE    10      chain and LLR unit clocks opened from age 9 (cycle 12)
mdet_output    CHAIN_FIRST    18      first path at the input registers (cycle 21), DRAIN_AGE + 2
mdet_output    CHAIN_AGE      253     CHAIN_FIRST + 5 PERIOD + ISSUE - 1 + 24, last exit (cycle 256)
mdet_output    S2_AGE         253     the engine's S2_AGE, layer-1 heads at the input registers (cycle 256)
mdet_output    FINISH_AGE     255     CHAIN_AGE + 2 or S2_AGE + 1, whichever is later (cycle 258)
mdet_output    END_AGE        270     FINISH_AGE + 15
============== ============== ======= ========================================================================

The drain starts two cycles later than in the flat implementation, in cycle 17, because the column table of its first
stage comes over the table bus after the top-layer fields, which need top_list (cycle 12). With the engine's start one
cycle behind the top's and one cycle for the chain record's crossing into ``mdet_output``, the chain's paths and the
finish move by four cycles, and the latency grows from 270 to 274 cycles.

Start and the distribution bus reach ``mdet_output`` through the engine's feed-through, two cycles later than a direct
crossing would. Its ages are therefore two lower than the engine's for the same cycle, and its events keep their
cycles. The chain constants are still whole one cycle before the first path, so the drain, the chain and the finish
stay where they were, and the latency stays 274 cycles.

A vector keeps the lanes busy for 6 x 36 = 216 cycles. The feed allows the next start when the larger of 6 x 36 + 1
and 1,800/LANES - 1 cycles (``SPACING``, 224) have passed and the other parity's timeline has ended, and the registered
start permission and ready add one cycle, so completing words are at least 225 cycles apart. A word is therefore only
accepted when the detection that it completes can start on the fixed schedule at once. Each detection's context build,
distribution transfer and table bus words run inside its own lead, and a parity's context and every copy of it are next
written 450 cycles or more later, after the older detection's LLR word. The 64-QAM rate of the requirements is one
vector every 1,800/LANES cycles, 225 at eight lanes, which the sustained workload run of the testbench meets at 225.
The latency bound is the vector period plus 98 cycles, 323 at eight lanes, and the measured 274 leaves 49 cycles.

Pipeline stages
---------------

The requirements hold the worst setup slack of every lane and chain stage within 100 ps of every other's. The stages
are named by their registers: ``stageN_*`` in ``mdet_lane`` and ``posP_stageN_*`` in ``mdet_chain``.

=========== ====== ====================================================================================================
unit        stage  logic that ends at the stage's registers
=========== ====== ====================================================================================================
lane        1      source read (32 entries), residual minus symbol product and its negation, metric plus prior
lane        2      magnitude and saturation, partial products of the square, five carry-save levels, final add,
                   shift by 8, saturation
chain pos P 1      nearest symbol and its prior-sign neighbour, cancellation of the previous position's winner
chain pos P 2      the two symbol errors and their prior terms
chain pos P 3      the two layer metrics (square plus prior)
chain pos P 4      choice, metric update and the next position's constants
=========== ====== ====================================================================================================

In signoff-1 the flat design's lanes had three stages with far more slack than the chain (stage 1 +243.1 ps, stage 2
+304.7 ps, stage 3 +411.9 ps, against -21.0 to +22.6 ps in the chain), a spread of 433 ps. The lanes therefore lost a
stage. The source read moved in from the selection, and the square's reduction was split two levels to three across
the two stages. The chain is unchanged at 24 cycles.

The stand-alone estimate of this revision synthesizes ``mdet_lane`` and ``mdet_chain`` with yosys on the LVT Liberty
at the slow corner and times them in OpenROAD after its repair, with a 1 ns clock, inputs 50 ps after the clock and no
wires. Its figures are the worst arrival at each stage's registers and are estimates. The lane after the re-cut is
timed with its source read in front of it.

============================ ============ ============ ============
stage                        flat (ps)    first cut    second cut
============================ ============ ============ ============
lane stage 1                 584          770          691
lane stage 2                 536          713          902
lane stage 3                 592          (removed)    (removed)
chain stage 1, positions 6-1 751 to 944   unchanged    unchanged
chain stage 2, positions 6-1 1,093-1,144  unchanged    unchanged
chain stage 3, positions 6-1 964 to 1,002 unchanged    unchanged
chain stage 4, positions 6-1 997 to 1,147 unchanged    unchanged
============================ ============ ============ ============

On the placed engine (run place-7) lane stage 1 read +34.7 ps and stage 2 +337.1 ps, against -10.3 to +58.1 ps in
the placed output stage's chain. The source read's wires across the selection cost stage 1 about 180 ps more than the
estimate, so the stage boundary moved back to just after the subtraction: stage 1 registers the difference and its
negation (38 bits a lane in place of six carry-save rows), and stage 2 selects the magnitude. The estimate then gives
lane stage 1 an arrival of 691 ps and stage 2 902 ps, which at place-7's wire costs puts both lane stages between about
+120 and +150 ps. Split over two stages, the lanes' logic leaves about that much slack in each, so the remaining
spread lies between the lanes and the chain, whose stages sit near zero. After placement repair at 60% (run place-10)
the lane stages read -0.5 and +6.7 ps and the chain's stages -6.0 to +91.4 ps, a spread of 97.4 ps over all 26 stages.

Size
----

The requirements give the slice about 50,000 placed standard cells and let the number of lanes set the size, with 16
planned and 8 to 24 accepted. LANES is set to the value whose synthesis comes nearest 50,000 cells. Only 8 and 16 are
available, because 24 lanes would put six nodes in flight, which the eight-node stage does not divide.

======= ========= ======== ===================== ========
LANES   cells     flops    area with SRAMs (um2) run
======= ========= ======== ===================== ========
16      209,203   29,659   31,496                synth-1
8       148,753   26,004   24,280                synth-2
======= ========= ======== ===================== ========

Both counts lie far above 50,000. Eight lanes come nearest, and LANES is 8. Halving the lanes removes 29% of the
cells but only 12% of the flops, because the lists, the source store, the contexts and the constants do not depend on
the lane count.

The registers were budgeted by unit for 16 lanes before the RTL was written. Synthesis counts them by module, so the
budgeted lanes and lists fall into the stage engine, together with the sequencer.

====================================================== ============== ============== ==============
unit                                                   budget,        synth-1,       synth-2,
                                                       16 lanes       16 lanes       8 lanes
====================================================== ============== ============== ==============
stage engine: lanes, lists, source store, sequencer    11,100         12,951         11,445
chains and their constants                             5,500          7,470          5,210
input stage, two contexts                              2,000          6,821          6,911
LLR unit, two vectors                                  2,300          2,258          2,279
registers, synchronizers and top level                 800            159            159
total                                                  about 21,700   29,659         26,004
====================================================== ============== ============== ==============

The budget counted the sequencer with the registers (800 together), and synthesis counts it in the stage engine. The
chain row holds the shared constants (2,950 flops at either lane count) and one chain of 2,260 flops at eight lanes, two
at sixteen. The input stage holds most of the excess over the budget, since the two contexts' prior terms and products
alone take 3,520 flops.

Clocks, resets and modes
------------------------

clk_core runs at 1.0 GHz and clocks every unit except the APB registers. Its timing is checked at SS, 0.63 V and 100 C
with 5% OCV and with 30 ps setup and 10 ps hold uncertainty, and hold is also checked at FF. pclk runs at 100 MHz and is
asynchronous to clk_core.

Crossings
~~~~~~~~~

Every crossing uses the two-flop synchronizer ``mdet_sync``. The control word goes to the core by a four-phase request
and acknowledge, and the status snapshot comes back by a toggle handshake. Each data word (``ctrl_word``,
``snap_word``) is held from its request or toggle until the other side has taken it. The constraints bound every path
between the two clocks to 1 ns, one clk_core period, so that a word has settled before its synchronized request
arrives. The path from the presetn pin to its clk_core synchronizer is bounded at 5 ns from pclk, which is the pin's
4 ns budget outside the slice and the same 1 ns inside. Hold is cut between the two clocks, because they are
asynchronous and the bounds above hold the paths.

=============== ========== ========== ====================================================
synchronized    from       to         use
=============== ========== ========== ====================================================
rst_core_n      pin        clk_core   core reset
rst_core_n      pin        pclk       STATUS.CORE_RESET
presetn         pin        pclk       APB reset
presetn         pin        clk_core   core handshakes held, port enables reset
ctrl_req        pclk       clk_core   request of the control word
ctrl_ack        clk_core   pclk       acknowledge of the control word
ctrl_wanted     clk_core   pclk       the core asks for the control word after its reset
snap_toggle     clk_core   pclk       a new status snapshot
snap_seen       pclk       clk_core   acknowledge of the snapshot
=============== ========== ========== ====================================================

Resets
~~~~~~

Each reset input is synchronized once in each clock domain that uses it (Crossings) and then acts as a synchronous
reset. What a reset of each domain alone does at the ports and registers is given in the interface description
(Resets). The one clk_core synchronizer of rst_core_n is in the top. Its output is registered once more in each level,
by the top's reset register and by the register beside the reset_core_n pin of each partition, so all three levels
enter and leave reset at the same clk_core edge, the third after each change of rst_core_n. The ready outputs and the
LLR unit's reset act on the synchronizer output directly, a cycle earlier. The readies and llr_valid therefore fall at
the edge at which the levels enter reset, and no west port takes a word while the logic behind it is in reset. Every
clock gate's enable includes the core reset, so the reset also acts behind a closed gate.

presetn is synchronized to clk_core as well, because the APB side of the control and status handshakes is undefined from
power-up until its own reset has acted. While the core sees presetn low it takes no control word, launches no status
snapshot, holds its acknowledge and clears the snapshot toggle. A core reset leaves the toggle and the snapshot word
alone, because pclk may be taking the word. The APB side clears its request at the third pclk edge after presetn
falls. A presetn pulse of four pclk cycles thus leaves the cleared request at least one pclk cycle to reach the core
before the core sees the reset end, and the core never takes a request left over from power-up or from before the
reset.

The core's copy of the port enables (``ctrl_vec_en``, ``ctrl_ch_en``) is reset by that synchronized presetn and not by
the core reset, so that a port disabled through CTRL stays disabled across a core reset. Both resets are low at
power-up while clk_core runs, so the copy is known when either ends. The control word is still sent again after a core
reset (the ``ctrl_wanted`` flag), and it then carries the enables that the core already holds unless CTRL has been
written since.

Clock gates
~~~~~~~~~~~

Library clock gates (ICGx1_ASAP7_75t_R behind ``mdet_clock_gate``) gate each lane group, the selection with each of its
lists and source store fields, each table bus field and the list-head output registers, the chain, each distribution
field of each parity, the context build, and the LLR unit with its minimum registers. The west handshakes, readies,
holding registers, beat assembly and SRAM clock pins, the start logic, the feed, the distribution unit, the sequencer,
every partition's input registers and timeline, the engine's feed-through registers, the LLR unit's finish sequence
with llr_valid, the APB registers and the synchronizers are on the ungated clocks.

Modes and port budgets
~~~~~~~~~~~~~~~~~~~~~~

====== ==================== ======================================= ===========
mode   SDC                  clocks                                  scan_en
====== ==================== ======================================= ===========
func   constraints/func.sdc clk_core 1.0 ns, pclk 10 ns             0
scan   constraints/scan.sdc clk_core and pclk 10 ns (shift)         1
====== ==================== ======================================= ===========

During the flow scan_en is left free in func, so that the shift paths get their hold repair. Every sign-off session
holds it at 0.

In func mode the ports have the following budgets. In scan mode every port has 4 ns, 40% of the 10 ns shift period.
Every input is driven by BUFx4_ASAP7_75t_R and every output loaded with 5 fF.

=================================================== ========== =============================
ports                                               clock      input and output delay (func)
=================================================== ========== =============================
ch_*, vec_*, rst_core_n                             clk_core   400 ps
pri_*                                               clk_core   550 ps
llr_*                                               clk_core   450 ps (outputs)
scan_en, scan_in[14:0], scan_out[14:0]              clk_core   400 ps
presetn, APB ports, scan_in[15], scan_out[15]       pclk       4 ns
=================================================== ========== =============================

Scan
~~~~

Full scan uses sixteen chains on scan_en, scan_in[15:0] and scan_out[15:0]. Synthesis maps every flop to a DFFHQN cell
(DFFHQx4 has no scan twin), and after the floorplan a script of the flow (``flow/scan_replace.tcl``) rebuilds each one
on its SDFH twin of the same drive and flavour, with SE on scan_en. The same script puts scan_en on the test enable of
every clock gate, which opens them all during shift.

The chains are stitched after global placement (``flow/scan_stitch.tcl``). Chain 15 holds the pclk flops. Chains 0 to 14
split the clk_core flops into fifteen slices of equal count from west to east, balanced within 1%. A chain runs south
along the western half of its slice and back north along the eastern half, so its head and tail pins both lie on the
north edge. A chain ends only between runs of up to four flops that feed each other alone, and thus never on a
synchronizer's first stage. The chains invert, because the scan flops have only an inverted output, and the flow writes
each chain's length and inversion count to its scan report.

Once the clock tree is built, ``flow/scan_reorder.tcl`` puts each chain's inner flops in clock order: by clock-gate
branch, then by leaf net, then by height, each branch run in the opposite direction to the one before. A chain keeps
its flops, its head and its tail, so its length, inversions and scan report stay as stitched. In placement order 16,431
of 26,301 shift links joined flops of different branches, whose clock arrivals differ by up to 45 ps at FF, and each
needed a hold buffer; in clock order 22,299 links join two flops of one leaf net (cts-8).

Floorplan
---------

The outline is a rectangle twice as wide, west to east, as it is tall, sized for 54% starting utilization of the
eight-lane synthesis. Its cells and SRAMs take 24,280 um2, which at 54% needs a core of 44,963 um2. With a 2:1 die and
a 1.08 um margin the die height h solves (2h - 2.16)(h - 2.16) = 44,963, so h = 151.6 um. Rounded to whole rows and
sites, the core is 553 rows of 0.27 um by 5,570 sites of 0.054 um (1.08 to 301.86 um by 1.08 to 150.39 um), the die is
302.94 x 151.47 um, and the starting utilization is 54.1% (54.5% with the restructured chain of synth-3).
Placement runs at a target density of 0.62.

=================== ================ ============= ============================ =========== ===========
instance            macro            size (um)     lower-left corner asked (um) orientation pins face
=================== ================ ============= ============================ =========== ===========
coefficient bank 0  fakeram7_64x256  33.25 x 46.8  1.08, 103.566 (north-west)   MY          east
coefficient bank 1  fakeram7_64x256  33.25 x 46.8  1.08, 1.08 (south-west)      R180        east
vector buffer high  fakeram_256x64   16.72 x 42.0  50.53, 108.366 (north)       R0          west
vector buffer low   fakeram_256x64   16.72 x 42.0  50.53, 1.08 (south)          MX          west
=================== ================ ============= ============================ =========== ===========

Every macro has its pins on one edge, which faces west in R0. Only R0, R180, MX and MY are used, because a turned
macro cannot be built in this FinFET process, and because the coefficient SRAMs' M4 pins, 0.048 um apart, would leave
no room for a via landing on a turned edge. The coefficient SRAMs face east and the vector SRAMs west, so all four pin
edges face the 16.2 um channel between the two columns. The channel is held at that width because rows shorter than
14 um between two macros get no tap cell. The northern macros are asked for half an M4 track (0.024 um) below the core
edge, because place_macro moves their pins onto the nearest track and would otherwise push them out of the core.

Each macro has a halo of 1.08 um east and west and 0.54 um north and south, for both the rows and the power grid. On
its pin side a soft blockage keeps the global placer out of a channel for hold buffers, sized for five BUFx2 buffers
(0.0729 um2 each) per macro input over half the macro's height. That gives 4.13 um east of each coefficient SRAM (265
inputs) and 1.30 um west of each vector SRAM (75 inputs).

The west ports lie between the coefficient SRAMs (y = 48.42 to 103.05 um), in shares by pin count from the top: channel
load, priors, vectors. The LLR ports take the middle 60% of the east edge. On the north edge clk_core enters at the
middle on M7, where the clock tree has its root, with rst_core_n 1.2 um east of it and scan_en 1.2 um west on M5. The
heads and tails of chains 0 to 14 sit in order in fifteen equal slices of the north edge from the vector SRAMs
(x = 68.33 um) to the east end, kept at least 3.6 um from the clock pin. The APB ports and chain 15 take the western
30% of that span. Pins on the west and east edges use M4 and M6, and those on the north edge M5 and M7.

The block's grid has M1 and M2 rails (0.018 um wide, 0.54 um pitch) along the rows, and straps on M5 (0.12 um wide,
5.4 um pitch), M6 (0.288 um, 5.4 um) and M7 (0.544 um, 10.8 um). The M7 straps are the block's power pins. The V6 cuts
are set 0.08 um apart because the default arrays place them closer than the cut spacing rule. The SRAMs' M4 supply bars
connect to the M5 straps that cross them. Signals route on M2 to M7, and M8 and M9 are left to the chip grid. The limit
is 3% static IR drop on each rail, with each SRAM counted at 3 mW.

Implementation flow
-------------------

The flow is OpenROAD-flow-scripts with the settings of ``flow/config.mk`` and the project's hooks in ``flow/``.
Synthesis maps at the slow corner with hierarchy kept, so that the cloned constant registers stay apart and every
register keeps its module path. LVT is named first, so it gives the flops and clock buffers, and RVT and SLVT follow.
The platform's adder map is left out, and the flops map to DFFHQN, since DFFHQx4 has no scan twin.

At the floorplan, ``flow/floorplan.tcl`` places the macros, hold-buffer channels and pins, ``flow/scan_replace.tcl``
swaps every DFFHQN for its SDFH twin and puts scan_en on the clock gates' test enables, and ``flow/pdn.tcl`` builds the
grid, which ``flow/grid_check.tcl`` then checks. Global placement is timing- and routability-driven at a target density
of 0.62, and ``flow/scan_stitch.tcl`` stitches the chains in placement order after it. Setup is repaired on the global
placement ahead of legalization (``flow/place_repair.tcl``), because the stock flow repairs setup only after the clock
tree. Hold waits for the tree. After legalization ``flow/place_checks.tcl`` stops the flow on a floating supply pin, an
illegal or overlapping macro, an SDC name that matches nothing, or an unconstrained endpoint.

The clock tree is built from the root at the middle of the north edge with BUFx12 buffers, sized for M5 wires, in
clusters of at most 12 sinks within 40 um. Before the builder runs, ``flow/cts_prepare.tcl`` takes the four SRAM clock
pins off clk_core and puts a BUFx2 beside each scan port, because the chains are stitched after the flow has buffered
its ports. After it, ``flow/cts_repair.tcl`` hangs each SRAM clock pin on the leaf net of the nearest register that
clk_core reaches through buffers alone, so that the SRAMs are clocked with their interface registers. It then reads
the constraints again, so that the port budgets count from the tree's mean arrival, puts the chains in clock order
(Scan), and repairs setup and then hold at FF with a margin of 10 ps over the constraints' 10 ps of hold uncertainty.
The margin covers the flow's single parasitic estimate against sign-off's extraction at each corner. Hold repair may
use the RVT HB hold buffers, which the platform bars with all its *xp* cells. The flow leaves scan_en free so that the
shift paths get their hold repair, and cuts the paths from the scan_en port itself, which change only between shift
and capture. Hold repair stops once its buffers reach 3% of the instances, a stop that cts-8 did not reach. Global
routing repairs nothing and, with layer adjustments of 0.50 on M2, 0.40 on M3, 0.30 on M4 and 0.15 on M5 to M7
(``flow/grt_layers.tcl``), leaves more of M2 and M3 to the detailed router's pin access. Detailed routing uses M2 to
M7 at fourteen threads, and the router's database is kept as ``5_2_route_pre_eco.odb``. Each of the router's first
three iterations reroutes every net and takes about 90 minutes at this size, so the router writes its database after
every iteration (``flow/drt_snapshots.tcl``), and a run cut short goes on from the last of them (``make
route-resume``, ``flow/drt_resume.tcl``), where the router starts from the routed nets. A database that already holds
the last iteration that ``DETAILED_ROUTE_END_ITERATION`` allows is the router's result as it stands. The first full
pass stops the router after its first iteration, which leaves 56,911 violations (route-3); they are sign-off misses.
An ECO on the router's result (``flow/eco_hold.tcl``) extracts the routed wires in a session of its own, annotates
them to both corners, repairs setup where the routed wires miss it (resizing and new buffers) and then hold at FF with
a 5 ps margin, legalizes only the new and resized cells, and routes again only the nets whose pins changed or whose
cells moved, within the same iteration bound. The margin follows the difference of 4 to 6 ps that the ASAP7 notes of
the sign-off tool's closing guide report between a block's own hold and its hold inside a top. Should the router stop
on a pin without an access point (DRT-1231) on a net that the ECO did not touch, that net loses its wires and keeps
its guides, and the router runs again, at most three times. On the first iteration's wires the ECO's routing reworks
every violation on the die, as long as the router's own first iteration, so the first full pass leaves the ECO out
(``SKIP_ROUTED_ECO``) and its setup and hold misses stand at sign-off (route-4). Fill cells, the final database and
the GDS follow.

The RTL has three levels (Levels). The flow above is that of the flat first full pass (runs route-1 to route-4 and
signoff-1), in which ``mdet`` was hardened flat with no block inside it. In the three-level build each partition is
hardened on its own and placed in the top as a block, and the 3% IR-drop limit is shared, at most 1.5% in the top and
1.5% in each partition. At the chip the slice is one level of a hierarchy, and its limit is its share of the chip's
budget (Dulcimer-MDET integration, Power).
