Surgeonfish-FPE interface
=========================

The first-path estimator takes comb PRS channel estimates of each cell on an
AXI4-Stream input, sums the repetitions of a cell coherently, builds a smoothed
32x32 covariance, finds a four-column signal subspace, scans 256 steering
vectors against it and reports the earliest peaks on a second AXI4-Stream. This
note gives everything that is seen at the ports: the ports, the packet formats,
the arithmetic of every reported value, and the outcome wherever two requests
meet. A testbench can be written from it alone.

Ports
-----

All ports are synchronous to ``core_clk``. All times are in ``core_clk`` cycles.

================  ===  =====  ====================================================
Port              Dir  Width  Function
================  ===  =====  ====================================================
core_clk          in   1      the only clock, 678 ps in function, 5 ns in scan shift
rst_n             in   1      synchronous reset, active low
s_axis_tdata      in   128    estimate, configuration or seed beat
s_axis_tuser      in   19     beat kind, indices and first-repetition flag
s_axis_tlast      in   1      last beat of a repetition or of a packet
s_axis_tvalid     in   1      source has a beat
s_axis_tready     out  1      block takes the beat, driven from a register
m_axis_tdata      out  64     report beat
m_axis_tlast      out  1      last beat of a cell's report
m_axis_tvalid     out  1      block has a report beat, driven from a register
m_axis_tready     in   1      sink takes the beat
scan_en           in   1      scan shift enable, 0 in function
scan_in           in   8      scan chain inputs
scan_out          out  8      scan chain outputs, 0 in the RTL
================  ===  =====  ====================================================

A beat moves on either stream in a cycle where TVALID and TREADY are both 1.
The block never lowers ``m_axis_tvalid`` or changes ``m_axis_tdata`` and
``m_axis_tlast`` while a beat waits to be taken. The source must do the same on
the input stream.

Input stream
------------

TUSER
~~~~~

========  ======================================================================
Bits      Field
========  ======================================================================
[9:0]     index: the first subcarrier of an estimate beat, or the first seed of a
          seed beat; ignored in a configuration beat
[15:10]   cell index (0 to 63); ignored in configuration and seed beats
[17:16]   kind: 0 estimate, 1 configuration, 2 seeds, 3 reserved
[18]      first repetition: set on subcarrier 0 of the first repetition of a
          cell, and on no other beat
========  ======================================================================

Estimate beats
~~~~~~~~~~~~~~

An estimate beat carries four consecutive comb subcarriers k0 to k0+3, where k0
is TUSER[9:0]. Subcarrier k0+s is in TDATA[32s+31:32s], I in the low 16 bits
and Q in the high 16 bits, two's complement. The bus order is therefore the
pin order: ascending by subcarrier, I before Q, LSB first.

A cell is sent as R repetitions of N comb subcarriers. Each repetition is N/4
beats in ascending order of k0 (0, 4, ..., N-4), all with the cell's index, and
TLAST on the last beat. TUSER[18] is set on the first beat of the first
repetition alone. Beats of other kinds may come between any two beats of a
cell.

Configuration beat
~~~~~~~~~~~~~~~~~~

A configuration packet is one beat with TLAST set.

==========  ==========  ===========================================================
Bits        Field       Legal values
==========  ==========  ===========================================================
[10:0]      N           comb subcarriers a repetition, 32 to 1,024, a multiple of 4
[16:11]     R           repetitions a cell, 1 to 32
[24:17]     window      first delay of the search window, 0 to 255
[28:25]     iterations  orthogonal iterations, 1 to 15
[32:29]     comb        comb size, any value; copied into the report header
[52:33]     threshold   first-path threshold, unsigned U6.14 energy
[127:53]    reserved    ignored
==========  ==========  ===========================================================

A configuration beat is taken at any time, also in the middle of a cell. It
applies to the next cell that starts. A cell keeps the configuration that was
current at its first beat. A beat with an illegal field, or without TLAST, is
malformed: it is dropped and counted, and the previous configuration stays.

Seed packet
~~~~~~~~~~~

A seed packet is 64 beats that carry the 256 steering seeds z_0 to z_255, four
a beat. The beat with index TUSER[9:0] = 4b carries z_4b to z_4b+3, seed z_4b+s
in TDATA[32s+31:32s] (I low, Q high, Q2.14, so 1.0 is 16384). The beats come in
ascending order of index, 0 to 252, with TLAST on the last beat alone. For the
delay grid of the spectrum, z_m = exp(-j 2 pi m / 256), rounded to Q2.14.
Any Q2.14 value is a legal seed.

- A seed beat with index 0 and TLAST clear starts a packet, also in the middle
  of another one. It clears the seed-loaded flag, because the seed table
  changes from then on.
- The packet is complete when the beat with index 252 and TLAST arrives after
  all earlier beats in order. The seed-loaded flag is then set, with the last
  of the beat's four table writes.
- A seed beat whose index is not the next one expected, or whose TLAST does not
  match, breaks the packet. It is dropped and counted, the seeds written so far
  stay in the table, and the flag stays clear until a complete packet arrives.
  A seed beat other than a start while no packet is open is dropped and counted,
  and the flag keeps its value.

Seed beats are taken at most once every four cycles. The first seed beat of a
packet also waits until the spectrum of every cell whose repetitions have all
arrived has ended, because those cells still use the old seeds. The packet then
applies to the cell whose repetitions are arriving and to every later cell.
A cell that is processed while the packet completes gets either the whole new
table or no seeds; which one is free.
A seed packet between two repetitions of a cell therefore cannot deadlock the
stream. Seeds are normally sent once an occasion. A change between cells costs
the time for the earlier cells' spectra to end.

Malformed beats
~~~~~~~~~~~~~~~

A beat of kind 3 is dropped and counted. Malformed configuration and seed beats
are described above. The dropped-beat count in the next report header includes
them. A beat that closes a partial cell and is dropped is counted in that
cell's own header. Because a complete cell's header is written when its
processing ends, beats dropped while it is processed count in it too.

Input flow control
~~~~~~~~~~~~~~~~~~

``s_axis_tready`` is a register. It is 1 in a cycle only if the beat presented
in the previous cycle can be taken, so the block waits for TVALID before it
raises TREADY. In the cycle after a beat is taken TREADY is 0, so the block
takes at most one beat every other cycle. That is the full input rate. TREADY
is also 0:

- while the internal reset is asserted, and in the cycle after it ends;
- in the three cycles after a seed beat is taken;
- while the block is stalled by the report stream (see Stall);
- for the first beat of a cell while both halves of the accumulation buffer are
  taken (one cell being processed and one complete and waiting), and for one
  more pair of cycles after a half is freed;
- for estimate beats while four closed cells wait for processing;
- in every other active cycle, because the accumulator reads a word in one
  cycle and writes it back in the next, so a beat that arrives in the wrong
  cycle waits one cycle;
- for the first seed beat of a packet, as described above.

Input bubbles stall nothing. The accumulator waits for the next beat.

Cells
-----

Cell framing
~~~~~~~~~~~~

The decoder follows the estimate beats of one cell at a time.

1. With no cell open, an estimate beat with subcarrier index 0 and TUSER[18]
   set starts a cell, with the cell index of the beat and the current
   configuration. Its TLAST is ignored. Every other estimate beat is dropped and counted. While no
   legal configuration has been received since reset, every estimate beat is
   dropped and counted.
2. In an open cell, the expected beat has the cell's index, the next subcarrier
   index, TUSER[18] clear, and TLAST set exactly on the last beat of a
   repetition. It is summed into the cell. After the last beat of repetition R
   the cell is complete and is processed.
3. Any other estimate beat closes the open cell as partial, with the framing
   error status. A partial cell is reported with the number of complete
   repetitions and no peaks, and its sums are not processed. If the beat that
   closes the cell has subcarrier 0 and TUSER[18] set, it starts a new cell at
   once. Otherwise it is dropped and counted, and the decoder waits for such a
   beat (step 1).

Because a cell starts only at a first repetition, a repetition that ends early
does not lead to a mix of two occasions. The rest of the broken occasion is
dropped until the next first repetition.

Cells are reported in the order in which they started or were closed.

Accumulation
~~~~~~~~~~~~

Each subcarrier k of the cell has a 24-bit complex sum S[k]. The first
repetition writes S[k] = x[k] (sign-extended). Each later repetition writes
S[k] = sat24(S[k] + x[k]) for I and Q separately. With at most 32
repetitions of 16-bit values a sum stays within 21 bits, so the saturation
never acts on legal input, and the input exponent is at most 8.

The sums live in one half of a buffer of two halves. One cell sums into one
half while the previous cell is processed from the other. Beats arrive in
ascending subcarrier order, so a word of the buffer is read again no sooner than
N/4 beats (16 cycles at N = 32) after it was written, and every read sees the
previous repetition's sum.

Numerics
--------

Notation
~~~~~~~~

- All values are two's complement integers. A complex value has I and Q parts of
  equal width, and every operation on it acts on I and Q separately.
- ``rshr(x, s)`` is a right shift that rounds half up: ``(x + 2^(s-1)) >> s``
  with an arithmetic shift, for s > 0, and x for s = 0.
- ``satW(x)`` clamps x to ``[-2^(W-1), 2^(W-1) - 1]``; ``usatW(x)`` clamps to
  ``[0, 2^W - 1]``.
- ``bitlen(x)`` of x >= 0 is the number of bits of x (bitlen(0) = 0).
- Every right shift of a value is a rshr followed by saturation to its
  destination width. Products and sums are exact unless a width is given.
- ``conj(a)`` negates Q. Inside a product or a sum of products it is exact, as
  is every product. Where a conjugate is stored (the lower triangle of A), the
  negation of the most negative value saturates.

Input exponent and lane operands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M is the largest of \|I\| and \|Q\| over the N sums of the cell.

- e_in = max(0, bitlen(M) - 13), from 0 to 8.
- h[k] = sat16(rshr(S[k], e_in)), for k = 0 to N-1.

Covariance
~~~~~~~~~~

K = N - 31.

- Lag sums, for j = 0 to 31, in order of k:
  r[j] = sum over k = 0 to K-1 of h[k] conj(h[k+j]),
  accumulated as sat40(acc + term), with each term exact.
- First row: R[0][j] = r[j].
- Recursion, for 0 <= i <= j <= 30:
  R[i+1][j+1] = sat40(R[i][j] - h[i] conj(h[j]) + h[K+i] conj(h[K+j])).
- Block exponent: D is the largest I part of R[i][i] over i, and
  e_cov = max(0, bitlen(D) - 23).
- Rq[i][j] = sat24(rshr(R[i][j], e_cov)) for j >= i.
- Forward-backward average, for j >= i:
  A[i][j] = sat24(rshr(Rq[i][j] + Rq[31-j][31-i], 1)),
  and for j < i, A[i][j] = conj(A[j][i]).
- Lane operand: R16[i][j] = sat16(rshr(A[i][j], 8)).

Orthogonal iteration
~~~~~~~~~~~~~~~~~~~~

The subspace has four columns V[.][c], c = 0 to 3, of 32 entries each, Q1.15.
Let U = min(LANES, 8).

Products. Product t of a cell counts from t = 0. Column c of product 0 is a
start column, a copy of column j_c of R16: P[i][c] = R16[i][j_c] * 2^15, with
j_c = 0, 7, 16 and 25 for c = 0 to 3. Column c of product t >= 1 is a unit
copy when Gram-Schmidt dropped column c in product t - 1 and t is a copy
product: P[i][c] = 2^15 - 1 for i = (j_c + t) mod 32 and 0 for every other i.
With T configured iterations, products 1 to T - 1 are copy products for T
below 8, and products 1 to T - 3 from T = 8 on. A cell has products 0 to
T - 1, and for T below 8 one more, product T, which copies nothing, when
Gram-Schmidt kept a unit copy in one of products T - 3 to T - 1. Every other
column is
P[i][c] = sum over j = 0 to 31 of R16[i][j] V[j][c], accumulated in order of j
as sat40(acc + term). The product is formed on the lanes in passes of 4U rows:
row i of pass p is i = 4Up + Ua + l, with a = 0 to 3 and l = 0 to U-1 (rows
past 31 are idle), so there are ceil(32 / 4U) passes a column (one at U = 8).

Column scaling. For each column c and pass p, Mpc is the largest \|I\| or \|Q\|
of P over the pass's rows, epc = max(0, bitlen(Mpc) - 15) and the stored value
is s[i][c] = sat16(rshr(P[i][c], epc)). The column exponent is
ec = max over p of epc, and the column is a_c[i] = sat16(rshr(s[i][c], ec - epc)).
At U = 8 each column is one pass, so a_c = s. A unit copy has ec = 0.

Modified Gram-Schmidt. E0_c = sum over i of \|a_c[i]\|^2 (exact) is taken
before any projection. The level of an energy x of column c is
bitlen(x) + 2 ec, and G is the largest level of E0_k over k = 0 to 3. Then,
for c = 0 to 3 in order:

1. n_c = sum over i of \|a_c[i]\|^2 (exact, with a_c as updated so far).
   L_c is the level of n_c.
2. If n_c = 0 or n_c * 2^22 < E0_c, the column is dropped: q_c = 0.
3. Else q_c[i] = sat16(rshr(a_c[i] * y, 7 + t/2)), with y and t from the
   reciprocal square root of n_c below.
4. If q_c is not zero, for each k = c+1 to 3, a_k is projected on q_c:
   r = sum over i of conj(q_c[i]) a_k[i] (exact complex),
   r20 = sat20(rshr(r, 15)), and
   a_k[i] = sat16(a_k[i] - rshr(r20 q_c[i], 15)) for every i, with the
   shifted term exact.

The new subspace is V[.][c] = q_c.

Probe. After the last product, with V its subspace, a probe measures what the
four columns leave of R16, and columns 1 to 3 that do not stand clear of it
are dropped:

1. u is the unit vector with 2^15 - 1 at entry 16, projected on q_0 to q_3 in
   turn as in step 4 (a zero q_k leaves it unchanged). With E0 and n its
   energies before and after, v = 0 if n = 0 or n * 2^22 < E0, else
   v[i] = sat16(rshr(u[i] * y, 7 + t/2)) from the reciprocal square root of n.
2. Probe product k = 1 and 2: p[i] = sum over j of R16[i][j] v[j] (as a
   product column), scaled as a column (exponent e), then projected on q_0 to
   q_3 as in 1. Its residual energy n_k gives the level L_pk = bitlen(n_k) +
   2e. After probe product 1, v is formed from the projected column as in 1.
3. The reference is L = min(L_p2, L_p1 + 3). A column c = 1 to 3 that
   Gram-Schmidt kept is near when L_c < L + 6, with L_c and G from the last
   product. The margin M is 2 when G >= L + 30 and at most one column is
   near, and 6 otherwise.
4. Each column c = 1 to 3 that Gram-Schmidt kept with L_c < L + M and
   L_c + 18 < G is dropped: V[.][c] = 0.

The spectrum uses this subspace, in which a dropped column is zero.

The start can lose a path. For paths on one grid of 16 positions, entries j
and j + 16 of every steering vector differ by one common factor, so start
columns 0 and 16 are proportional, and other sets, such as offsets 0, 57, 142
and 199, give a start that is nearly singular. A column of R16 also holds each
path with a weight of its eigenvalue, so once the stronger columns are
projected out, a path whose eigenvalue lies P dB below the largest keeps about
10^(-2P/10) of the column's energy. In a tight cluster at N = 36 (five
forward and five backward snapshots) the fourth eigenvalue lies 37 to 43 dB
below the largest even at equal power, which leaves 2^-24 to 2^-29 of the
column, below the drop limit. The unit copy that replaces a dropped column is
made orthogonal to the kept columns by Gram-Schmidt, and the next product
multiplies it by R16 on the 40-bit accumulators, so there the weakest path
left holds most of the column's energy.

In a cell of fewer than four paths a copied or start column holds noise or
the rounding of R16 instead, which would put sidelobes above the threshold
before the main path. No limit against the largest column tells such a
column from a weak path, because both can lie 25 to 50 dB below it. What
tells them apart is how far the column stands above what the subspace leaves
out, which the probe measures: a vector orthogonal to the four columns,
multiplied by R16 twice and projected again, approaches the largest
eigenvalue left outside the subspace. The first product's level caps the
reference, because after a few iterations the complement can still hold part
of a strong path. Sample noise of a few snapshots spreads its eigenvalues, so
a noise column stands 3 to 8 bits above the reference and the margin is
6 bits. Where the reference lies 30 bits or more below G, it is the rounding
floor of R16, whose eigenvalues lie close together; a weak path then stands
only 2 to 5 bits above it, and the margin is 2 bits unless two or more columns
lie near the reference. A column within 22 bits of G (an eigenvalue less than
about 33 dB below the largest) is never dropped, as release 1.9 kept such a
copy.

Within the following ranges of power below the strongest path, each of up to
four paths at distinct delays, 5 or more positions apart and clear of the
noise, reached the subspace (E of 16 or more at its delay) in every cell of
the model sweep described below, and the earliest path was the first path.
Below N = 48 the rows count the cells in which the float reference stands
clear at the earliest path. The float reference is the first peak at or
above the threshold, under the peak rule below, of the energy on the four
eigenvectors above 2^-22 of the largest of the float covariance of the same
sums, and it stands clear when that energy lies 0.4 or more above the lowest
energy before the next peak.

.. list-table::
   :header-rows: 1

   * - N
     - paths
     - iterations
     - range
     - cells run a row, failed
   * - 36 to 47
     - four, 5 to 8 positions apart
     - 3 and 8
     - 10 dB
     - 120 at each of N = 36, 40 and 44 at 0, 6 and 10 dB, none; 200 at 0
       and 6 dB at 8 iterations, none
   * - 48 to 63
     - four, 5 or more apart
     - 3 and 8
     - 18 dB
     - 2,445 at N = 48 at 3 and at 8 iterations, none
   * - 64 or more
     - four, 5 or more apart
     - 3
     - 25 dB
     - 2,445 at each of N = 64, 128 and 256, none
   * - 64 or more
     - four, 5 or more apart
     - 4 and 8
     - 28 dB
     - 2,445 at each of N = 64, 128 and 256, at 4 and at 8 iterations,
       none

These are measured ranges, not proven ones. The exceptions found so far:

- At N = 36 and 15 dB, 3 of 120 clusters at 3 and at 8 iterations report
  another first path while the float reference stands clear. Near the
  rounding floor of R16 a weak path and a noise column can stand equally far
  above the probe's reference: a fourth path 47 dB below the largest
  eigenvalue lies only 2 dB above R16's fifth.
- A noise column can be taken for the rounding floor, where the reference
  lies 30 bits or more below G with one column near it, and keep the small
  margin: N = 40, 8 iterations, paths at 41, 128 and 161 (0, 5.8 and 7.9 dB
  below), SNR 37.6 dB gives a first path of 19.
- At two iterations a weak path's column can collapse in the last product,
  where no copy can follow: at N = 64, 1 of 2,445 cells lost its earliest
  path at 18 dB (offsets 0, 80, 112 and 176) and 5 of 2,445 at 22 dB.
- Clean paths exactly 5 positions apart (offsets 0, 5, 10 and 15) from 202
  give a first path one position late (203) at N = 44, 64 and 128, 2, 3 and
  8 iterations and LANES = 4, 6 and 8, as in release 1.9; from 77 the first
  path is right. The float reference finds the true delay.
- In cells of one to three paths the first path is wrong where the float
  reference is right in 8 of the sweep's 1,000 cells (release 1.9: 21), and
  in 43 in all (release 1.9: 89).
- The energy passes 32 + 512 LSB in 138 of those 1,000 cells (up to 32.43;
  release 1.9: 160, up to 32.54).

A cell of one iteration has its start alone and can lose a path when the start
is singular or nearly so. At N = 32 the covariance has rank two at most,
whatever the start.

The sweep: the 415 delay sets whose start has a smallest singular value below
10^-3 of its largest and whose paths are 5 or more positions apart, and 400
random sets with paths 8 or more apart, with two repetitions, amplitude 6,000
for the three later paths and noise of 20 on I and Q, the earliest path 18 to
28 dB below the others, three draws of phases and noise a set, at LANES = 8;
and clusters of four paths 5 to 8 positions apart at N = 36, 40 and 44, the
earliest 0 to 15 dB below, with the same noise. ``make test-start-sweep``
repeats part of this on every landing: the 528 nearly singular sets at 6 dB
and 2 and 8 iterations at LANES = 4, 6 and 8, the three sets of the four-path
case at 12 to 25 dB, the 415 and 400 sets at 22 and 25 dB at 3 and 8
iterations, 200 clusters a row at N = 36, 40 and 44 at 0 and 6 dB, whose
misses may not rise above the counts it lists, and 1,000 random cells of one
to three paths (N = 36 to 64, one or two repetitions, SNR 20 to 40 dB of the
strongest path, the others 0 to 20 dB below it, 2, 3 or 8 iterations,
threshold 8.0), in which the first path may be wrong where the float
reference is right in at most 21 cells, release 1.9's count.

A column that depends on earlier ones keeps about 2^-25.4 of its energy after
this fixed-point Gram-Schmidt, mostly from the 16-bit rounding of q (measured
with the model on rank-1 cells). The limit 2^-22 lies about ten times above
that floor.

Reciprocal square root of n >= 1:

1. L = bitlen(n), t = L - 16, and if t is odd, t = t + 1.
2. u = n * 2^(-t) if t < 0, else u = min(2^16 - 1, rshr(n, t)); u lies in
   [2^14, 2^16).
3. Seed: y = round(2^22 / sqrt((b + 0.5) * 2^10)), where b is the top six
   bits of u (b = 16 to 63) and round is to nearest with halves up.
4. Two Newton steps, each: w = rshr(y * y, 16), z = rshr(u * w, 14),
   y = min(2^16 - 1, max(0, rshr(y * (3 * 2^14 - z), 15))).

Spectrum
~~~~~~~~

The spectrum runs only if the seed-loaded flag is set when it starts. For each
search position s = 0 to 255 the delay is m = (window + s) mod 256, with seed
z = z_m.

- Phasor: p[0] = 1.0 (I = 16384, Q = 0), p[1] = z, w = rot(z, z) and
  p[n] = rot(p[n-2], w) for n = 2 to 31, where
  rot(a, b) = sat16(rshr(a b, 14)) with the exact complex product a b.
- For each column c: acc_c = sum over n = 0 to 31 of conj(V[n][c]) p[n], in
  order of n, as sat40(acc + term).
- Energy: E[s] = usat20(rshr(sum over c of (ic^2 + qc^2), 14)), with
  ic = sat18(rshr(I of acc_c, 15)) and qc = sat18(rshr(Q of acc_c, 15)).
  E is U6.14. For orthonormal columns it lies between 0 and 32 plus rounding.

Peaks
~~~~~

A peak is a search position s with 1 <= s <= 254, E[s] > E[s-1], and E[s]
greater than E[t] at the first t > s with E[t] != E[s]. If no such t exists up
to 255, s is not a peak. A plateau therefore counts once, at its first
position, and the first and last positions of the window are never peaks.

- The first path is the peak with the smallest s whose energy is greater
  than or equal to the threshold. The threshold is the least energy that
  counts as a path. Release 1.2 and earlier took only a peak strictly greater
  than the threshold, so a peak exactly at it was passed over. Release 1.3
  (ECO 1) changed that comparison alone, on release 1.2's routed design;
  from release 1.4 the RTL itself carries the rule.
- The four peaks are the four peaks with the smallest s, whatever their
  energy.

Report stream
-------------

Each cell gives four 64-bit beats, beat numbers 0 to 3, in order. TLAST is set
on beat 3 alone. Bits [63:62] of every beat hold its beat number, so a sink can
find the next header after a reset.

Header, beat 0:

=========  =====================================================================
Bits       Field
=========  =====================================================================
[63:62]    0
[61:56]    cell index
[52]       status: framing error, the cell is partial
[53]       status: no seeds, the spectrum was skipped (0 for a partial cell)
[54]       status: no first path, no peak at or above the threshold
[55]       0
[51:48]    e_in (0 for a partial cell)
[47:43]    e_cov (0 for a partial cell)
[42:37]    complete repetitions received
[36:33]    comb
[32:25]    window
[24:21]    iterations
[20:19]    0
[18:16]    number of peaks that beats 2 and 3 report as valid, 0 to 4 (0 for
           a partial cell and a cell without seeds)
[15:0]     beats dropped since the previous header was written, saturating
           at 65,535
=========  =====================================================================

The peak count equals the number of valid bits, [61] and [30], in beats 2
and 3. It was added by ECO 2 in release 1.5; release 1.4 and earlier hold bits
[20:16] at 0 and are otherwise the same.

First path, beat 1: [61] found, [60:53] delay m, [52:33] energy E, all other
bits 0.

Peaks, beats 2 and 3: beat 2 holds peaks 0 and 1, beat 3 peaks 2 and 3. The
first of the two is in [61] valid, [60:53] delay m, [52:33] energy; the second
in [30] valid, [29:22] delay m, [21:2] energy. All other bits are 0.

Fields of a peak or first path that was not found are 0. A partial cell and a
cell without seeds have no first path and no peaks. Bit 54 is set only when the
spectrum ran.

``m_axis_tvalid`` and the beat come from the output register. While
``m_axis_tvalid`` is 0, ``m_axis_tdata`` and ``m_axis_tlast`` are 0. The report
buffer behind it holds one whole report. ``m_axis_tready`` may stay low for any
time and may toggle every cycle. Every beat is sent exactly once and in order.

Stall
-----

When the report buffer has little room left, a stall register holds the whole
processing pipeline and the accumulator, and ``s_axis_tready`` goes low. It is
set from the buffer's occupancy alone, never from the ``m_axis_tready`` pin,
and clears when the sink has taken enough beats. A stall changes no result and
loses no beat. It only delays the stream.

Reset
-----

``rst_n`` passes a register near its pin and two more before it reaches the
units, so the internal reset follows ``rst_n`` by three cycles, and ``rst_n``
must stay low for at least three cycles. While the internal reset is asserted
and in the cycle after it ends, ``s_axis_tready`` and ``m_axis_tvalid`` are 0.
In the three cycles after ``rst_n`` falls a beat can still move on either
stream, and the reset then discards it. Reset clears:

- the open cell, the cells waiting for processing and the one being processed;
- the report buffer, so a report cut by the reset is not finished;
- the configuration-loaded and seed-loaded flags and the dropped-beat count.

The SRAM contents stay as they are but are never used again without being
written first. After reset the source must send a configuration packet, and a
seed packet before the spectrum can run. Until a configuration arrives, every
estimate beat is dropped and counted. A beat presented in the first cycle after
``rst_n`` rises waits until TREADY rises, at least four cycles, and is then
taken. The
block has one clock domain, so there is no reset of one domain alone.

Throughput
----------

At LANES = 8 a cell of N = 1,024 subcarriers, 8 iterations and 256 delays is
processed in about 17,000 cycles, and the next cell sums at the full input rate
meanwhile. The goal is at most 17,850 cycles from the last report beat of one
cell to that of the next in a sustained stream of cells of eight repetitions.
The lag sums, the products and the spectrum take time in proportion to
1/LANES (the products use at most eight lanes).
