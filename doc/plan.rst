Santorini-DPD specification
===========================

Santorini-DPD learns the coefficients of the transmit predistorter by indirect learning. It captures 4,096 predistorted transmit samples and 4,096 feedback samples, aligns the feedback to the transmit stream by an integer delay and a gain, builds the odd-order memory-polynomial basis (orders 1, 3, 5 and 7, five memory taps, 20 complex terms), and runs inverse-QR RLS over the aligned samples. The inverse Cholesky factor and the weights are kept in the rotation lanes' two-port banks, the factor in 16-bit block floating point. Coefficient sets leave on the north link.

The block is one flat level, ``santorini_dpd``, on IHP SG13G2. The ports, registers, packets and resets are given in the interface specification (Santorini-DPD interface). This page gives the function and the arithmetic, bit for bit, and the implementation plan that the layout follows.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Macros
     - Clock
     - Function
   * - Capture and alignment
     - ``dpd_capture``
     - 8 x RM_IHPSG13_1P_512x64 (``u_tx_bank_0`` to ``_3``, ``u_fb_bank_0`` to ``_3``)
     - sample_clk, adapt_clk
     - stream input stages, two asynchronous FIFOs, capture banks, delay search, gain, aligned read ports
   * - Basis generator
     - ``dpd_basis``
     - 2 x RM_IHPSG13_1P_512x64 (``u_low_bank`` for orders 1 and 3, ``u_high_bank`` for 5 and 7)
     - adapt_clk
     - odd-order terms of 512 aligned samples, the regressor register
   * - Rotation lanes
     - ``dpd_lane``, ``LANES`` copies (``g_lane[k].u_lane``)
     - 1 x RM_IHPSG13_2P_256x32 each (``u_bank``)
     - adapt_clk
     - factor rows and weights, rotation, projection and weight arithmetic
   * - Rotation-parameter unit
     - ``dpd_rotparam``
     - none
     - adapt_clk
     - cross-lane sums, running sum, rotation parameters, update schedule, error, coefficient output
   * - Packet controller
     - ``dpd_pktctl``
     - none
     - adapt_clk
     - packets, registers, run sequencing, status and events, unit clock enables

``LANES`` is a parameter of ``santorini_dpd`` (range 2 to 5). It is 2, the count that trial synthesis gave nearest the estimate of 110,000 cells while fitting one level (148,498 cells against 209,791 at four lanes, run R01 of the run table), so the block has twelve SRAMs. SRAMs, clock gates, synchronizers and reset synchronizers are instantiated only through the wrappers ``dpd_sram_512x64``, ``dpd_sram_256x32``, ``dpd_clock_gate``, ``dpd_sync`` and ``dpd_reset_sync``. Every SRAM has its ``A_DLY`` and ``B_DLY`` pins tied to 1, its bit mask to all ones and its BIST pins inactive.

Notation
--------

Integers are two's complement unless called unsigned. A complex value is a pair of integers (real, imaginary) and every operation below is applied to both parts unless it is written out. Two operations recur:

- rnd(v, f) is v rounded to f fewer fraction bits, half up: (v + 2^(f-1)) >> f with an arithmetic (floor) shift, for f >= 1.
- sat(v, b) clamps v to the b-bit signed range [-2^(b-1), 2^(b-1) - 1].

A sample is complex with 16-bit parts and 15 fraction bits. The aligned sample index n counts from 0 at the first transmit sample of the capture.

Capture and alignment
---------------------

A capture stores samples tx(0) to tx(4095) and fb(0) to fb(4095). Samples 2w and 2w + 1 of a stream form word w (sample 2w in bits 31:0), and word w is at address w mod 512 of bank w / 512 of that stream.

The correlation at lag L is C(L) = sum over k = 0 to N - 1 of fb(k + L) conj(tx(k)), with N = ``CORR_LEN``, so that C(L) real = sum of (fb_r tx_r + fb_i tx_i) and imaginary = sum of (fb_i tx_r - fb_r tx_i), exactly. The metric is |C_r| + |C_i| (45 bits unsigned). Lags L0 to L0 + 63 are searched (L0 from ``DELAY_CFG``), and the delay D is the lag with the largest metric, the smallest on a tie. With the force bit set, D = L0 and no search is made (``PEAK`` is then 0). The energies are sum over k < N of |tx(k)|^2 and of |fb(k + D)|^2, each tx_r^2 + tx_i^2 summed exactly, and are reported as bits 43:12.

The aligned feedback is y(n) = sat(rnd(fb(n + D) G, 14), 16) for each part, with G = ``FB_GAIN`` unsigned. The desired sample is d(n) = tx(n). The aligned window holds n = 0 to 4095 - D, and the number of updates U is min(``UPDATE_COUNT``, 4092 - D).

Basis
-----

For each aligned sample, with p = rnd(y_r^2 + y_i^2, 15) unsigned:

- v1 = y
- v3 = rnd(v1 p, 15)
- v5 = rnd(v3 p, 15)
- v7 = rnd(v5 p, 15)
- t_o = sat(v_o << h_o, 16) for o = 1, 3, 5, 7, with h_o the order's shift from ``ORDER_SHIFT``

The products are exact (v7 needs 20 bits). The terms of samples 512b to 512b + 511 (block b) are written at address n mod 512, {t3, t1} in the low bank and {t7, t5} in the high bank, each term as I in bits 15:0 and Q in bits 31:16 of its half, t1 and t5 in bits 31:0.

The regressor u(n) has 20 entries. Entry i (1 to 20) is t_o(n - m), with i = 5 o' + m + 1, o' = 0 to 3 for orders 1, 3, 5 and 7 and m = 0 to 4. Coefficient k is entry k + 1. The regressor is cleared at the start of training and shifted once for each sample from 0 on, so u(n) holds samples n to n - 4.

Inverse-QR update
-----------------

The factor P is lower triangular, 20 x 20, with entries P(i, j) for i >= j (210 entries). The weights w(i) are 20 complex values. With lambda the forgetting factor and L = lambda^-1/2, update n, on the regressor u(n) and the desired d(n), is:

1. a(j) = L sum over i >= j of conj(P(i, j)) u(i), for j = 1 to 20.
2. S(21) = 1 and S(j) = S(j + 1) + |a(j)|^2 for j = 20 down to 1.
3. c(j) = sqrt(S(j + 1)/S(j)) and s(j) = a(j)/sqrt(S(j)).
4. For j = 20 down to 1 and every row i >= j, with x(i) = 0 before column i:
   x(i) <- c(j) x(i) + s(j) L P(i, j) and P(i, j) <- c(j) L P(i, j) - conj(s(j)) x(i), both from the old values.
5. e = d - sum of conj(w(i)) u(i), from the weights of update n - 1.
6. w(i) <- w(i) + x(i) conj(e)/sqrt(S(1)).

Step 4 is the Givens rotation of column j against the gain column, and after column 1 x is the gain vector times sqrt(S(1)). The block computes it in the fixed-point formats that follow.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Value
   * - Factor entry m(i, j)
     - 16-bit signed parts, stored in the lane bank (I in bits 15:0)
     - m 2^(E(i) - 12)
   * - Row exponent E(i)
     - 6-bit signed, -32 to 31, in the lane
     - 
   * - Pending shift k(i)
     - -11 to 4, in the lane
     - applied when the row is next read
   * - Gain accumulator x(i)
     - 20-bit signed parts
     - x 2^(E(i) - 16)
   * - Weight w(i)
     - 32-bit signed parts, two bank words (real, then imaginary)
     - w 2^-24
   * - c, cl
     - 18-bit unsigned
     - 2^-17
   * - s, sl
     - 18-bit signed parts
     - 2^-16
   * - L (``LAMBDA_ISQRT``)
     - 18-bit unsigned
     - 2^-17
   * - a(j)
     - 18-bit signed parts
     - 2^-12
   * - S(j)
     - 32-bit unsigned
     - 2^-24
   * - R(j), q(j)
     - 16-bit and 18-bit unsigned
     - 2^-12 (sqrt S), 2^-17 (1/sqrt S)
   * - e, eps
     - 18-bit signed parts
     - 2^-15

Rotation of one entry
~~~~~~~~~~~~~~~~~~~~~

Each column j has the parameters c, cl = c L, s and sl = s L. The entry m (after the row's pending shift) and the row's accumulator x become:

- x'_r = sat(rnd(c x_r + ((sl_r m_r - sl_i m_i) << 5), 17), 20)
- x'_i = sat(rnd(c x_i + ((sl_r m_i + sl_i m_r) << 5), 17), 20)
- m'_r = sat(((cl m_r << 3) - (s_r x_r + s_i x_i) + g) >> 20, 16)
- m'_i = sat(((cl m_i << 3) - (s_r x_i - s_i x_r) + g') >> 20, 16)

All products and sums are exact. The factor is rounded stochastically, because with lambda close to 1 the growth of an entry in one update is well under one LSB, and rounding to nearest would remove it. The dither of entry (i, j) in a pass is g = (G + K(i, j)) mod 2^20 for the real part and g' = (g + 2^19) mod 2^20 for the imaginary part. G is bits 19:0 of a 32-bit register that is set to ``0x5EED1234`` when training starts and is stepped once at the start of every pass, the projection-only pass included, by G <- (G >> 1) xor (``0x80200003`` if bit 0 of G is 1, else 0). K(i, j) = floor((i 2654435761 + j 40503) / 128) mod 2^20 is a constant of the entry. The projection-only pass (cl = 2^17, s = 0) writes every entry back exactly, since the dither is below 2^20. A saturation of m' is an overflow and sets ``STATUS`` bit 10. Three guard bits cover the growth of one pass, so it can happen only in a row whose exponent is held at 31 by its limit (for example a fresh factor at exponent 31 and silent input), and the lane asserts that no other row saturates. s and sl always fit in 18 bits, and cl in 18 bits unsigned, for every value of L. x is 0 before the first entry of each row in a pass.

Row exponents
~~~~~~~~~~~~~

Each row has one exponent, and it changes only between passes. When a row is first read in a pass, its stored mantissas are shifted by its pending shift k as they are read (rnd(m, k) for k > 0, m << -k for k < 0), and E(i) becomes E(i) + k. After the row's last entry has been written, the lane takes M as the largest of |m'_r| and |m'_i| over the row's written entries and sets k = msb(M) - 11 (0 when M = 0), where msb is the position of the highest set bit, and then limits k so that E(i) + k stays within -32 to 31. The projection in step 1 of the next update therefore still sees the scale at which the entries were written.

Projection
~~~~~~~~~~

The projection of update n + 1 is taken from the write stage of update n. Each written entry m' of row i is multiplied by the next regressor u = u(n + 1, i):

- t_r = m'_r u_r + m'_i u_i, t_i = m'_r u_i - m'_i u_r
- the term is t << (E(i) - 3) when E(i) >= 3, else t >> (3 - E(i)) (floor), where E(i) is the row's exponent in the pass that wrote m'
- a term outside [-2^39, 2^39) is clamped there and flags the column

A(j) is the exact sum of the terms of column j over all rows and lanes, and a(j) = rnd(A(j) L, 29) per part, clamped to 18 bits (a clamp flags the column).

Running sum and parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~

- S(21) = 2^24, and S(j) = S(j + 1) + a_r(j)^2 + a_i(j)^2 for j = 20 down to 1, one column a cycle, in a 32-bit unsigned saturating adder (2^32 - 1 when the exact sum is larger). A saturated sum or a flagged column sets the update's saturation flag.
- R(j) = floor(sqrt(S(j))) and q(j) = floor(2^29/R(j)) for j = 1 to 21.
- c(j) = min(2^17, rnd(R(j + 1) q(j), 12)), s(j) = rnd(a(j) q(j), 13), cl(j) = rnd(c(j) L, 17) and sl(j) = rnd(s(j) L, 17).
- r1 = q(1).

An update with its saturation flag set is not dropped, since the projection of the next update has already been taken from it. It runs as a pass with c = cl = 2^16 (one half), s = sl = 0 and eps = 0, so that it halves the factor, leaves the weights alone and keeps the next projection, the exponents and the snapshot consistent, and it is counted in ``DISCARDS``. Repeated saturation therefore shrinks the factor until the sum fits.

Error and weights
~~~~~~~~~~~~~~~~~

The error of update n + 1 is taken from the weight write stage of update n:

- Y = exact sum over i of conj(w(i)) u(n + 1, i), with real part w_r u_r + w_i u_i and imaginary part w_r u_i - w_i u_r
- e = sat(rnd((d << 24) - Y, 24), 18) with d = d(n + 1)
- eps_r = sat(rnd(e_r r1, 17), 18) and eps_i = sat(rnd(-e_i r1, 17), 18), so eps = conj(e) r1, with r1 of update n + 1

The weight of row i in update n, once x(i) is final after column 1:

- z_r = x_r eps_r - x_i eps_i and z_i = x_r eps_i + x_i eps_r
- dw = z << (E(i) - 7) when E(i) >= 7, else rnd(z, 7 - E(i))
- w' = sat(w + dw, 32), computed exactly

The coefficient beat carries real part sat(rnd(w_r, 4), 24) and imaginary part sat(rnd(-w_i, 4), 24).

Run sequence
~~~~~~~~~~~~

- A fresh start writes m(i, i) = m0 and all other entries 0, E(i) = e0 and k(i) = 0 for every row, and w = 0, from ``INIT_FACTOR``. The factor-valid flag is set when this is done, and it is cleared only by the adapter reset.
- Training begins with the basis of block 0, the regressor cleared and shifted with samples 0 to 4, and a projection-only pass. This pass runs with c = cl = 2^17, s = sl = 0 and eps = 0, so it writes every entry back with its pending shift applied and chooses new exponents, writes the weights back unchanged, and gives the projection and the error for update 0 on u(4). A continued run thus starts from exactly the stored state, and nothing computed in an earlier run is used.
- Update k (k = 0 to U - 1) runs on sample n = 4 + k, and its pass projects u(n + 1). The last pass projects a cleared regressor, and its projection is not used.
- The basis of block b + 1 is generated when the regressor has taken the last sample of block b, and training waits for it at the pass boundary.
- After update k, if k + 1 is a multiple of ``SNAP_INTERVAL`` (not 0) or k + 1 = U, the weights written by that pass form a coefficient set.

Schedule
--------

A pass visits every factor entry once and every weight once. The lanes run in lockstep from one slot counter in ``dpd_rotparam``. Columns are visited from 20 down to 1. Column j occupies the same span of slots in every lane, long enough for the lane with the most rows at or below j and at least three slots, because the gain accumulator of a row returns three cycles after it enters the rotation pipeline. Within a column the rows are taken in a fixed order, so that consecutive entries of one row are at least three slots apart. The weight slots follow column 1, two words for each weight of the lane with the most rows, and the error partial sums are taken from them.

Rows are assigned to lanes so that every lane holds 210/``LANES`` entries within two. The assignment and each lane's slot table are in ``dpd_sched_pkg``, which is generated by ``rtl/gen_schedule.py`` for 2 to 5 lanes. The projection partial sums of column j leave every lane in the same cycle, so ``dpd_rotparam`` adds them in a plain adder tree.

The rotation-parameter bus carries, each slot, the column's c, cl, s and sl, eps, the slot number and the pass kind, registered at the output of ``dpd_rotparam`` and again at the input of each lane. A lane's input register holds only its own rows' regressor entries. It takes them when slot 0 of a pass reaches the projection stage, so that the entries of the previous pass that are still in the pipeline are projected on their own regressor.

Passes follow each other without a gap. A pass starts in the cycle after the previous pass has issued its last slot, provided that the regressor holds its sample and the saturation flag of its update has been decided, which happens when the running sum has taken column 1. The sample for the next pass is shifted in from slot 8 of the current pass, after the lanes have copied the regressor, so only a block boundary delays the start.

Readiness is then checked column by column. The slot counter holds, for all lanes together, while the slot about to issue belongs to a column whose parameters for this update are not yet in the table, and the entries already issued carry on. Column 1 and the weight slots also wait for eps of the update, because column 1 yields r1 of the following update. The first weight slot of a snapshot pass also waits until the previous coefficient set has left. A hold only lengthens the distance between entries of a row, so the accumulator loop and the factor loop stay safe. The projection-only pass waits for nothing, since its parameters are constants.

The parameter table, eps, r1, the error and the saturation flag are held once. Each is written for the next update only after the pass of the current update has taken it, which follows from the order of the schedule and is checked by assertions. A column of the table becomes ready when its c and s are written and is taken when the last slot of its span reads it. A discarded update waits for its columns and eps like any other and then runs on its constants. The first weight slot of a pass takes eps, requests the desired sample for the error of the pass and reserves the snapshot buffer.

The rate measured by the engine testbench is given below as ``TRAIN_CYCLES`` over ``UPDATES`` for its runs of 100 updates or more, with a basis that takes 530 cycles for a block. The specification's limit is 600/``LANES`` cycles, 300 at two lanes.

.. list-table:: Cycles per update
   :header-rows: 1

   * - ``LANES``
     - Slots per pass
     - Cycles per update
   * - 2
     - 136
     - 138.2
   * - 3
     - 100
     - 108.2
   * - 4
     - 82
     - 94.2
   * - 5
     - 73
     - 87.2

At two lanes every pass follows its predecessor directly, and the cycles beyond the slot count are those of the basis of block 0, the projection-only pass and the last set of each run. From three lanes up, a pass waits for the saturation flag of its update, which is decided about 20 cycles after column 1 of the previous pass has issued.

Column readiness at two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At two lanes the column hold never acts, because the parameters of a column always reach the table before the next pass needs them.

The parameters of column j for the next update are in the table, and its ready bit is set, 38 cycles after the last slot of its span has issued. The path from that slot to the table has a fixed length (command bus, lane pipeline, adder tree, a(j), running sum, square root, reciprocal, c and s products), and nothing on it waits, because the sums of two columns arrive at least three cycles apart and eps uses the shared multipliers only in cycles without a parameter.

The first slot of column j in the next pass issues at the earliest 137 - w(j) cycles after that last slot, where w(j) is the width of the column's span. This is the distance when no slot is held, since a pass starts at the earliest in the cycle after the previous pass has issued its last slot (136 slots a pass at two lanes). A hold in either pass, and a late start of the next pass, only lengthen it. At two lanes w(j) is 3 to 10 slots, so the parameters are ready at least 127 - 38 = 89 cycles before they are read.

.. list-table:: Readiness margin at two lanes, from the testbench runs
   :header-rows: 1

   * - Column
     - Span width w(j)
     - Margin (cycles)
   * - 20 to 15
     - 3
     - 96
   * - 6
     - 8
     - 91
   * - 1
     - 10
     - 89

The measured margin is exactly 137 - w(j) - 38 for every column, in every pass of every run that trains, and the column hold was never asserted. It follows that at two lanes the ready bits have no effect at the ports. In particular, if the last slot of a column's span failed to release its ready bit, the coefficients, the result registers and the timing of the packets would stay the same. Column 1 and the weight slots also wait for eps of the update, which is a separate condition that does act. The bound is derived for two lanes, as built, and must be worked out again for another lane count.

Training start
~~~~~~~~~~~~~~

The training controller in ``dpd_rotparam`` receives the training start only while it is idle (``train_start`` implies the idle state of ``dpd_train_ctl``), so the start of the training cycle count (``TRAIN_CYCLES``) needs no condition on that state.

The start is a one-cycle pulse from the run sequencer's prepare state, which is entered once in a run, after the alignment. The alignment begins only when the capture is over, and the capture is over, even when a sample reset aborts it, only after the fresh factor has been written. The training controller is away from its idle state before the training only for that factor write, and it returns to idle in the cycle of ``init_done``. A run that trains ends only on ``train_done``, which the controller raises in the cycle in which it returns to idle, and an adapter reset puts it in idle. The controller's clock gate is open when the pulse arrives, since the engine enable is set at the start of a fresh run, and at the end of the alignment of a continued run, one cycle before the pulse. No sequence of packets, samples or resets can therefore start the training while the controller is busy.

Clock enables
~~~~~~~~~~~~~

The root clock gate enables are not observable at the ports, so the testbench, which sees only the ports, does not check them. They are covered by the idle power measurement on the final netlist, whose failing case holds the root gates open.

Factor loop
~~~~~~~~~~~

The loop from a bank read to its write-back is six cycles: address register, SRAM read with the read register at the macro's output, two arithmetic stages, rounding and saturation, write register. The write-back of an entry is in the bank before the same entry is read by the next pass, because a pass is longer than six slots. The gain accumulator loop (arithmetic stages and rounding) is three cycles.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Domain
   * - adapt_clk
     - ``adapt_clk``, south
     - 130 MHz (7.692 ns), setup uncertainty 0.23 ns
     - 25 MHz (40 ns)
     - everything but the sample side
   * - sample_clk
     - ``sample_clk``, west
     - 122.88 MHz (8.138 ns), setup uncertainty 0.245 ns
     - 25 MHz (40 ns)
     - stream input stages, FIFO write sides, sample-side capture state

Hold uncertainty is 0.05 ns. The functional mode ``func`` has the two clocks asynchronous. Every crossing (FIFO Gray pointers and data words, the start handshake, the held status code and its valid, the reset requests) goes through a ``dpd_sync`` two-stage synchronizer or is qualified by one, and is bounded in the constraints by a maximum delay with a hold false path. In the scan shift mode ``shift`` both clocks run in phase at 25 MHz and are timed together.

The start reaches the sample side by a four-phase handshake. It is issued only while the synchronized capture-ready level is high. The sample side then starts both streams in the same cycle. Its status (valid dropped on either stream, capture done) crosses as a held code with one synchronized valid.

The sample domain's reset is the sample reset synchronizer applied to (``sample_rst_n`` and ``adapt_rst_n``), so either reset asserts it asynchronously and it is released by sample_clk. On the adapter side, ``adapt_rst_n`` clears everything asynchronously, and ``sample_rst_n`` reaches the adapter side only through a ``dpd_sync`` synchronizer, whose output clears the capture logic there synchronously (FIFO read sides, handshake, capture sequencer and bank controls). The adapter-side capture logic is therefore never changed asynchronously while it runs.

Clock gating is used throughout. The adapter trunk ends in root gates, one for each unit and lane, enabled by the packet controller's sequencer, and synthesis infers register-level gates below them. The sample domain has its own gate, opened only for a capture. Between runs only the trunk, the packet controller and the synchronizers toggle. Each SRAM clock pin has its own tap about 0.5 ns ahead of the registers at its pins. A tap stands at the SRAM's pins and is taken from the tree above the nearest of those registers; where the buffer that it is taken from is weaker than the tap cell (``sg13g2_buf_8``), that buffer is sized up to it, since the tap's wire can be long.

Full scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched after placement. One chain carries the sample-domain flops first and joins the adapter flops through a lockup latch. ``scan_en`` enables every clock gate. ``test_mode`` bypasses the reset synchronizers, forces the internally derived resets (the synchronized sample reset on the adapter side) inactive, and holds every SRAM's enable low.

Unit interfaces
---------------

The units meet at registered boundaries. Signals are active high and on adapt_clk unless named otherwise.

.. list-table:: ``dpd_pktctl`` to the other units
   :header-rows: 1

   * - Signal
     - Width
     - To
     - Meaning
   * - ``cfg_*``
     - 
     - all
     - the training registers, stable during a run because writes to them are refused
   * - ``capture_start``, ``capture_done``, ``capture_abort``, ``capture_ready``
     - 1
     - capture
     - start pulse, done pulse, abort pulse, ready level
   * - ``align_start``, ``align_done``
     - 1
     - capture
     - pulses; the results (delay, peak, energies) are held by the capture unit
   * - ``train_start``, ``train_fresh``, ``train_done``
     - 1
     - rotparam
     - start pulse with its kind, done pulse after the last set has left
   * - ``init_start``, ``init_done``
     - 1
     - rotparam
     - fresh factor write, run by the lanes during the capture
   * - ``enable_capture``, ``enable_basis``, ``enable_lanes``, ``enable_rotparam``, ``enable_sample``
     - 1
     - top
     - root clock gate enables

.. list-table:: ``dpd_basis``, ``dpd_capture`` and ``dpd_rotparam``
   :header-rows: 1

   * - Signal
     - Width
     - From, to
     - Meaning
   * - ``block_start``, ``block_index``, ``block_done``
     - 1, 3, 1
     - rotparam to basis
     - generate the basis of block b (samples 512b to 512b + 511 that lie in the window)
   * - ``y_request``, ``y_first``, ``y_count``
     - 1, 12, 10
     - basis to capture
     - stream y(n) from n = ``y_first``
   * - ``y_valid``, ``y_ready``, ``y_data``
     - 1, 1, 32
     - capture to basis
     - aligned, gain-scaled feedback samples in order
   * - ``shift_valid``, ``shift_index``, ``shift_clear``
     - 1, 12, 1
     - rotparam to basis
     - shift the regressor with sample n, or clear it
   * - ``regressor``
     - 640
     - basis to lanes
     - u, entry i in bits 32i - 1 to 32i - 32, held between shifts
   * - ``desired_request``, ``desired_index``
     - 1, 12
     - rotparam to capture
     - read d(n)
   * - ``desired_valid``, ``desired_data``
     - 1, 32
     - capture to rotparam
     - d(n), four cycles after the request

The lane command bus and the lanes' partial sums are private to ``dpd_rotparam`` and ``dpd_lane`` and are given by the slot tables of ``dpd_sched_pkg``.

Sizes and floorplan
-------------------

The requirements estimate about 110,000 cells at four lanes and take a third off the area at two lanes, so the planned size at two lanes is about 73,000 cells. Trial synthesis gave 209,791 cells at four lanes and 148,498 at two (run R01), about 30,600 for each lane and 87,200 for the rest, and the final netlist with every register kept one to one has 131,673 cells (run R03). The specification's ceiling of 220,000 cells, twice the estimate because synthesis settings alone move the count by half, holds the block.

The 512x64 macros are 784.48 x 191.34 um (0.150 mm2) and the 256x32 two-port banks 702.83 x 136.97 um (0.096 mm2), so the twelve macros of two lanes take 1.694 mm2 (the fourteen of four lanes would take 1.885 mm2). Utilization is the standard-cell area of the final layout (fill excluded, clock tree and repair buffers included) over the core area less the macros' area, and is 58% in revision A. The core is sized from the projected final area. The plan's first projection (scan netlist plus 20% for the tree and repair, plus a reserve of 4,000 hold cells) left the placed design at 49.2% (run R02). The clock tree, repair and hold cells were measured at 8.8% of the scan netlist's area (run R03), so the projection is now the scan netlist's cell area plus 10%. The outline is 1.3 times as wide as it is high:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Macros (ten 512x64, two 256x32)
     - 1.694 mm2
   * - Projected final standard-cell area, scan netlist plus 10%
     - about 2.28 mm2
   * - Core (58% of the core less the macros)
     - 2704.8 x 2079.0 um
   * - Die (revision A outline)
     - 2724.0 x 2094.12 um
   * - North strip of revision B (6% of the die height)
     - 125.65 um
   * - Utilization at placement, after the tree, final
     - 55.0%, 57.6%, 57.5% (run R03)

The core sits 9.6 um inside the die on the west and east and 7.56 um on the south and north. Where the capture column of eight banks would not fit below the north strip at this height, the floorplan narrows its pin channels from 80 to 60.5 um.

Data flows from west to east. The capture banks stand in a column at the west edge as facing pairs, transmit pairs above and feedback pairs below a central channel where the west pins enter and the input stages and FIFOs sit. The basis banks lie side by side along the south edge east of that column, pins facing north. The lane banks stand in a column along the east edge, each facing its lane's logic, which runs west toward ``dpd_rotparam`` at the centre. The coefficient output stage is by the north pins and the packet controller by the south pins. Macros are unrotated or mirrored about x. No macro or halo enters the north strip, and no west or east pin lies in it. The 20 um gaps behind two banks that turn their backs to each other keep no standard cells, because a cell there reaches the rest of the block only round the end of the 784 um column (a net from a pin channel into such a gap ran 2.77 ns of slew in run R05).

The grid has Metal1 rails, TopMetal1 straps north to south that are the block's supply pins, and Metal5 straps east to west, with via stacks at every crossing. Over each SRAM the Metal5 straps are placed from its pin bands, so that they cross VDD! within its band at the pin edge as well as VDDARRAY! and VSS!. Signals use Metal1 to Metal5, and nothing uses TopMetal2. The chip feeds the block from its own TopMetal2 straps, which cross the TopMetal1 straps. The static IR drop is analysed with the supply entering only at those crossings, for the chip grid that the integration notes state (TopMetal2 straps 10 um wide, VDD and VSS alternating every 90 um from the block's south edge).

Spare cells
-----------

The layout carries spare cells for metal-only changes after the base layers are frozen. ``flow/spares.tcl`` puts them in after global placement and scan stitching and before detailed placement and the clock tree. It finds the units by query: a register keeps its RTL path, whose first level names its unit (``u_rotparam``, ``g_lane[0].u_lane`` and so on), and every unnamed gate joins the unit that most of its neighbours on nets of up to 16 pins belong to. Root clock gates belong to the unit of their neighbours, and nothing is left without a unit. Each unit gets groups in proportion to its cells. Its cells are then cut in turn across their longer extent into as many parts of equal count as it has groups, and each group goes where the cell nearest the middle of its part sits. Detailed placement legalizes the groups with the rest of the logic.

A group holds the cells that the block's logic uses most, at the drive strengths that synthesis chose most (the synthesized netlist has 15,026 ``a22oi_1``, 13,624 ``o21ai_1``, 10,980 each of ``nand2_1`` and ``nor2_1``, 8,176 ``a21oi_1``, 8,004 ``xnor2_1`` and 11,560 ``inv_1``):

.. list-table::
   :header-rows: 1

   * - Cell
     - In each group
     - In the block
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2, 1
     - 192, 96
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2, 2
     - 192, 192
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1`` (AND-OR)
     - 1, 1, 1
     - 96, 96, 96
   * - ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``
     - 1, 1
     - 96, 96
   * - ``sg13g2_sdfrbpq_1`` (scan flip-flop)
     - 1 in every second group of a unit
     - 47
   * - ``sg13g2_tielo``
     - 4 (8 inputs at most each)
     - 384

There are 96 groups, 1,583 cells and 16,571 um2, 0.7% of the final standard-cell area; they count in the utilization below. Lane 0 has 26 groups, lane 1 23, ``u_rotparam`` 17, ``u_capture`` 18, ``u_basis`` 10 and ``u_pktctl`` 2; the reset synchronizers have none. The nearest other group lies 59.8 um away at least, 137.2 um at the median and 511.6 um at most in revision A, and 46.2, 129.5 and 479.3 um in revision B (the spare cells' reports of run R16). A group is named by its unit and number, as ``spare_lane0_07_nand2_a`` and ``spare_rotparam_12_flop``.

Every gate input is tied low by a tie cell of its group, and every output is left open. Gates and tie cells are dont_touch, so that no repair takes or sizes them. The flip-flops are left free, because the tree builder stops at a dont_touch flip-flop: each takes its unit's gated clock (the output of ``u_cg_lane``, ``u_cg_rotparam`` and so on, or ``adapt_clk`` itself in ``u_pktctl``), so that it is a sink of its unit's tree near it, and its data, scan and reset inputs are tied low, so that it holds 0. A first trial put all spare flip-flops on the ``adapt_clk`` trunk; the trunk then had to reach 48 sinks across the die, and skew rose from 0.39 to 1.02 ns (run R16, trial a). The spare flip-flops stay outside the scan chains, which ``make check_floorplan`` checks.

Revision B reads revision A's netlist with the spare cells in it, and ``flow/spares.tcl`` places each group in the unit that its name gives, on revision B's own placement. Both revisions therefore have the same spare cells by name near the same logic, and a change can be made in both with the same cells.

Revision B
----------

Revision B is the same block on an outline 6% shorter. The chip's next stepping takes a full-width strip of 6% of the block's height (125.65 um) off the north edge. Revision B keeps revision A's width and south-west corner, and its die height is 2094.12 x 0.94 = 1968.47 um, rounded down to the 5 nm manufacturing grid so that nothing of the block enters the strip. The core keeps A's insets, so it is 2704.8 x 1953.35 um, and the standard cells take about 63% of it less the macros.

Revision B starts from revision A's netlist after scan stitching, so it has A's registers, clock gates and scan chain order. The floorplan script is the same, with the die given. Macros and the west, east and south pins are placed from A's outline and keep A's positions, layers and shapes exactly, and the north pins keep their order and x positions on the lower edge. Every stage after the floorplan (grid, placement, clock tree, routing, ECO and GDS) runs the same scripts as revision A. Its repairs keep revision A's logic: from detailed placement on they may size cells, add buffers and copy gates, but swap no pins and rebuild no cones of logic, so that sign-off's frozen logic item holds revision B's netlist to revision A's. Revision B's final netlist is proved equal to the RTL with scan held off, and sign-off compares it with revision A's final layout (logic, ports and pin order).

Changes after release 1.1
-------------------------

Release 1.1 is signed off and its base layers are taped out, so a later release changes the metal layers alone and uses the spare cells that both revisions carry.

.. list-table::
   :header-rows: 1

   * - Release
     - Ports and registers
     - Reason
   * - 1.2
     - ``STATUS`` bit 11 (coefficient link held off) is set when a beat waits on ``coef_ready``, is cleared at the end of the run's third cycle and is carried in the RUN_DONE word. ``ID`` reads ``0x5344_5032``. The ports, packet formats, other registers, timing budgets and throughput are unchanged, and the RUN_DONE and RUN_ABORTED words carry bit 11 as part of ``STATUS`` (always 0 in RUN_ABORTED).
     - Software learns that the consumer north of the block slowed a run, which only ``TRAIN_CYCLES`` hints at in release 1.1. The new ID tells the changed block from release 1.1.
   * - 1.3
     - ``STATUS`` bits 3:1 read phase 4 in the cycle in which the training controller has returned to idle and the run controller still waits in training for its done pulse. Release 1.2 parts read phase 3 there, one cycle after phase 4. Nothing else changes, and ``ID`` still reads ``0x5344_5032``.
     - A run goes through its phases in order (interface specification, Starting a run), so a ``STATUS`` read must never show the phase going back from 4.

The RTL freeze is lifted for releases 1.2 and 1.3 alone. The sources in ``rtl/`` and ``tb/`` stay those of release 1.1, so that the build still rebuilds the frozen database from them. The RTL and testbench changes are kept as patches, ``eco/release_1_2.patch`` and ``eco/release_1_3.patch``, which the build applies in this order to a copy of the frozen sources.

The flag behind bit 11 is a register clocked by the capture unit's root clock gate (``u_cg_capture``). Its enable (``enable_capture``) is set from the cycle after the start to the end of the run, so the gate is open in every cycle in which the flag can change, at the capture start in the run's third cycle and whenever a beat is offered. The patched RTL asserts this. The flag reaches the packet controller as ``coef_held``. Bit 11 of the RUN_DONE word is a second register, in the packet controller on the ungated adapt_clk, and is loaded with the flag when the event is raised. In the layout both registers are spare flip-flops, the flag one of the capture unit's and the word bit the packet controller's only one, joined by spare gates of the packet controller and nearby units. The long connection from the coefficient link's skid buffer at the north edge to the packet controller is repeated with spare inverters.

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.3, which holds release 1.2's change, is made in each revision by one script on its frozen routed database. The base is the final layout of release 1.1, which make still builds from the frozen sources and which equals the signed-off one (same SHA-256 of DEF and netlist as in R21). Nothing is placed, moved, resized or removed, and fill stays: spare cells take the new logic, only pins are joined, and the nets whose pins change are routed again. The base layers are therefore those of release 1.1, and only metal and via masks are ordered again.

The synthesized nets carry no RTL names, so ``eco/taps.py`` finds the nets that the change joins by their function. It simulates the fan-in of the output buffer's data and of the coefficient link's skid buffer over 4,096 random states of the registers and ports, which keep their RTL names, and takes the nets that equal the function the RTL gives. These are the three word bits into the output buffer (bits 0, 1 and 11, the data pins of ``u_pktctl.u_out_buffer.skid_data``), the select of a RUN_DONE body, the select of a response word read from ``STATUS``, the select of a response word read from ``ID`` and its complement, the complement of a waiting beat, which the link's skid buffer already forms for its clock gates, the three bits of the run phase, which feed the read data and the event words, and the decode of the run controller's RUN_TRAIN state. A net that is missing stops the script.

The logic is then:

.. list-table::
   :header-rows: 1

   * - New signal
     - Logic
     - Spare cells
   * - flag
     - a flip-flop on the capture unit's gated clock, next state (flag or wait) and not ``capture_start``, reset by the adapter reset
     - one flip-flop, an inverter and an AOI21 of the capture unit
   * - wait at the flag
     - the complement of a waiting beat, carried from the link's skid buffer at the north edge through two strong inverters
     - two ``sg13g2_inv_4`` of the rotation-parameter unit
   * - RUN_DONE bit 11
     - a flip-flop on the ungated adapt_clk that takes the flag when ``event_done`` is high and holds otherwise
     - the packet controller's flip-flop and multiplexer
   * - word bit 11
     - the old bit, or the flag in a ``STATUS`` read, or the stored bit in a RUN_DONE body
     - an AOI22, an inverter and a NAND2
   * - word bits 0 and 1
     - bit 0 cleared and bit 1 set in a response word read from ``ID``
     - an inverter and a NOR2, an inverter and a NAND2
   * - end of training
     - RUN_TRAIN and the training controller's registered ``train_done``, and its complement
     - a NAND2 and an inverter
   * - run phase bits 0 to 2
     - bits 0 and 1 cleared and bit 2 set at the end of training, for every load of the old phase bit
     - for each bit an inverter and a NOR2 (bits 0 and 1) or a NAND2 (bit 2)

``eco/metal.tcl`` takes for each cell the nearest free spare of its kind to the pins that it joins, where the drivers and loads of those pins lie. A flip-flop is taken from the unit whose clock it needs, and its reset pin joins the adapter reset net of the nearest register on that net. Revision A chooses, and revision B takes the same cells by name, so that both revisions carry one netlist; the list of joined pins of both revisions must be equal (``make joins-eco``). The nets whose pins change lose their wires and are routed again by incremental global and detailed routing. New routes stay on Metal1 to Metal4: six nets that the change must route again run partly on Metal4 in release 1.1, so Metal4 and Via3 change in any case, and Via4, Metal5 and the top metals are held. The script stops if a cell was added, moved or resized.

The spare flip-flops that the change uses stay outside the scan chains, with their scan inputs tied low. Their stuck-at faults are not covered by scan, and in a capture cycle they are sources of unknown values for the pattern generator. Joining a chain would need a metal change of three nets in each revision and a new chain length for the test program, for two registers out of 13,532. The logic in front of the output buffer's bits 0 to 3 and 11 and of the event words' bits 1 to 3 changes, so the scan patterns of release 1.1 do not apply to release 1.3 parts and must be generated again from each revision's changed netlist.

Both revisions are judged by their own sign-off configurations (``signoff/santorini_dpd_eco.toml`` and ``signoff/santorini_dpd_b_eco.toml``). Their ``[frozen]`` table starts from the base's final layout and keeps the base layers, ports, pins, pin order and outline. The equivalence check proves the changed netlist against the patched RTL's synthesis, and the RTL check against the patched RTL. ``checks/mask_layers.py`` compares each revision's new GDS with its release 1.1 GDS layer by layer and fails when any layer below Metal1 differs.
