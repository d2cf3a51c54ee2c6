Dulcimer-MDET detector slice
============================

The slice is a soft-output MIMO detector for four spatial streams, taken as eight real-valued layers. It receives the
sorted and regularized triangular channel factor R from the channel processor, one received vector per detection, and
for the second detection pass one word of prior LLRs from the decoder. For every vector it emits one word of 24 extrinsic
LLRs in stream order. The detection follows Section IV of "ORVD-Trellis based MIMO Detection" (Auras, Leupers, Ascheid)
with four paths per node, the squared Euclidean metric of its eq. (5), and optimized hybrid enumeration in the path
completion. QPSK, 16-QAM and 64-QAM are supported.

The top module is ``mdet``. It is implemented flat, as one level of the same name, on ASAP7 at 1.0 GHz with four SRAM
macros. The ports, word layouts and registers are given in the interface description (Dulcimer-MDET interface).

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

=========================== ======================
entry                       value
=========================== ======================
r(2s+1, 2s+1), r(2s+2, 2s+2) c[s]
r(2s+1, 2s+2)               0
r(2s+1, 2s'+1)              c[4+2q]
r(2s+1, 2s'+2)              c[5+2q]
r(2s+2, 2s'+1)              -c[5+2q]
r(2s+2, 2s'+2)              c[4+2q]
=========================== ======================

All entries below the diagonal are zero. The diagonal is expected to be positive. The products of every coefficient
with the odd magnitudes 1, 3, 5 and 7 are exact 15-bit signed values, and every product r(k,n) a(m) is one of them, or
its negation.

Residuals and metrics
~~~~~~~~~~~~~~~~~~~~~

A path has fixed the symbols of layers n to 8 and carries the residuals e(k) = y(k) - sum over j >= n of r(k,j) x(j) for
each unfixed layer k < n. A residual is 18 bits signed and never overflows, because |y(k)| <= 2048 and at most seven
products of at most 14,336 are subtracted (102,400 < 131,072).

Fixing layer n with symbol index m adds the layer metric

    d = min(65535, floor(e'^2 / 256)) with e' = e(n) - r(n,n) a(m)

and the prior term p(n,m). A path metric is 16 bits unsigned and saturating: the new metric is
min(65535, metric + d + p(n,m)). Every addend is non-negative, so saturating at each step gives the same value. Only
|e'| < 4096 can give d < 65535, so the squarer needs 12 bits of magnitude.

Priors
~~~~~~

A prior L is a 6-bit two's complement LLR, log P(b=0)/P(b=1), so a negative prior favours a one. Priors are taken from
the priors word in stream order and moved to layer order by the tone's stream order. For layer n and bit b the hard
decision is h(n,b) = 1 where L < 0, else 0, and the scaled magnitude is

    s(n,b) = floor(|L| * ns / 16)

with the tone's 12-bit unsigned noise scale ns (|L| <= 32, so s <= 8190). The prior term of symbol index m on layer n is
the sum of s(n,b) over the bits b whose label bit differs from h(n,b). It is at most 24,570. It differs from the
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

Schedule
--------

LANES is 16. A stage has 256 candidates and takes 16 cycles. The sequencer starts a detection one cycle after its
completing word is accepted (cycle S), and starts are at least 112 cycles apart. The context of the detection is built
from cycle S and is stable from cycle S+12 until the next start of the same parity. Stage 7 starts a fixed lead after
the completing word, stages 6 to 2 follow it without gaps, and the 32 layer-8 paths enter the two chains in the 16 cycles
before stage 7's first outgoing paths. A chain takes one path per cycle and returns it exactly 24 cycles later. The LLR
word leaves a fixed number of cycles after the last path of the detection leaves the chains. The exact cycle numbers
and the latency measured by the testbench are given below.

Units
-----

============== ================ ==================================================================================
unit           module           function
============== ================ ==================================================================================
input stage    mdet_input       west handshakes and holding registers, entry assembly, the four SRAMs, two vector
                                contexts indexed by parity
stage engine   mdet_engine      the sequencer (mdet_seq), LANES metric lanes (mdet_lane) and the best-four
                                selection with its source store (mdet_select)
chains         mdet_chain       two completion chains of six positions each, and their shared constants
                                (mdet_chain_const)
LLR unit       mdet_llr         node minima, per-bit combination, prior subtraction, rescale, stream order
registers      mdet_regs        APB3 slave on pclk, control and snapshot handshakes
wrappers       mdet_sram_coef,  SRAM macros, library clock gate, two-stage synchronizer
               mdet_sram_vec,
               mdet_clock_gate,
               mdet_sync
============== ================ ==================================================================================

Vector context
~~~~~~~~~~~~~~

The input stage keeps two contexts, one for each parity of the detection count. Every field is a register and is read
by the other units through their own cloned registers. A context is overwritten only from the next start of its parity,
which is at least 224 cycles after the last, while a detection lives for less than 200 cycles.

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

Paths travel between the stage engine, the chains and the LLR unit as records of a valid bit, the parity, the layer t of
the path's node (3 to 8 into the chains, 4 bits), the node's symbol index (3 bits), the 16-bit metric and the residuals
of layers 1 to 6 (18 bits each, layer k at [(k-1)*18 +: 18]). A path entering a chain with node layer t has fixed layers
t-1 and up, so the chain positions of layers t-1 to 6 pass it unchanged.
