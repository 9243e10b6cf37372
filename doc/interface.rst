Santorini-DPD interface
=======================

Santorini-DPD is seen from outside through five interfaces: two sample streams that it captures, a packet stream pair for configuration and status, a coefficient link, and the clock, reset and test pins. This page gives what is visible at those ports and in the registers, in enough detail to verify the block from them.

Ports
-----

Every port is registered at the pin, so each output is driven by a flip-flop and each input is captured in one, with no logic between.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``tx_tdata``
     - in
     - 32
     - sample_clk
     - west
     - predistorted transmit sample, I in bits 15:0, Q in bits 31:16, two's complement Q15
   * - ``tx_tvalid``
     - in
     - 1
     - sample_clk
     - west
     - transmit sample valid
   * - ``fb_tdata``
     - in
     - 32
     - sample_clk
     - west
     - feedback receiver sample, same format
   * - ``fb_tvalid``
     - in
     - 1
     - sample_clk
     - west
     - feedback sample valid
   * - ``pkt_in_tdata``
     - in
     - 32
     - adapt_clk
     - south
     - request packet word
   * - ``pkt_in_tvalid``, ``pkt_in_tlast``
     - in
     - 1
     - adapt_clk
     - south
     - request word valid, last word of a packet
   * - ``pkt_in_tready``
     - out
     - 1
     - adapt_clk
     - south
     - request word accepted
   * - ``pkt_out_tdata``
     - out
     - 32
     - adapt_clk
     - south
     - response or event packet word
   * - ``pkt_out_tvalid``, ``pkt_out_tlast``
     - out
     - 1
     - adapt_clk
     - south
     - output word valid, last word of a packet
   * - ``pkt_out_tready``
     - in
     - 1
     - adapt_clk
     - south
     - output word accepted
   * - ``coef_data``
     - out
     - 64
     - adapt_clk
     - north
     - coefficient beat
   * - ``coef_valid``
     - out
     - 1
     - adapt_clk
     - north
     - beat valid
   * - ``coef_ready``
     - in
     - 1
     - adapt_clk
     - north
     - beat accepted
   * - ``adapt_clk``, ``adapt_rst_n``
     - in
     - 1
     - 
     - south
     - adapter clock (130 MHz) and its active-low reset
   * - ``sample_clk``, ``sample_rst_n``
     - in
     - 1
     - 
     - west
     - sample clock (122.88 MHz, asynchronous to adapt_clk) and its active-low reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - east
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 8
     - 
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - east
     - scan chain outputs

All AXI4-Stream and valid/ready handshakes follow the usual rule: a word moves in each cycle in which valid and ready are both high at the rising edge, and a source holds its word and valid until it moves. The sample streams have no ready, because the transmit path cannot stall. A sample is taken in each sample_clk cycle in which its ``tvalid`` is high.

The scan ports serve only the scan shift mode. In the functional mode ``scan_en`` and ``test_mode`` must be low.

Packets
-------

A packet is a sequence of 32-bit words on ``pkt_in`` or ``pkt_out``, framed by ``tlast`` alone. The first word is a header.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Request
     - Response and event
   * - 31:24
     - marker
     - ``0xA5``
     - ``0xA5``
   * - 23:20
     - opcode
     - ``0x1`` write, ``0x2`` read
     - ``0x9`` write response, ``0xA`` read response, ``0xF`` error response, ``0xE`` event
   * - 19:16
     - tag
     - any value, returned in the response
     - the request's tag (0 in an event)
   * - 15:8
     - address or status
     - first register address
     - status code, or event code in an event
   * - 7:0
     - count
     - number of registers, 1 to 32
     - number of data words that follow

A write request carries ``count`` data words after its header, written to ``count`` consecutive registers from the first address. A read request is its header alone. The block answers every request packet with exactly one response packet. A write response has no data words. A read response with status OK carries ``count`` data words, the registers in address order. A refused request (BUSY, BAD_ADDRESS, NOT_READY, NO_FACTOR, BAD_CONFIG) is answered with its own response opcode and count 0. Responses leave in request order.

A request is checked at its last word. It is dropped, counted in ``BAD_PACKETS`` and answered with an error response (opcode ``0xF``, status ``BAD_FRAME``, the header's tag bits, count 0) when its first word lacks the marker, when ``tlast`` comes before the last data word that ``count`` implies, when it comes after it, or when ``count`` is 0 or over 32. A request with the marker and another opcode is answered by an error response with status ``BAD_OPCODE`` once its ``tlast`` arrives, and is counted likewise. A write is applied at its last word, and only if every check passes, so a dropped or refused write changes no register.

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - ``0x00``
     - OK
     - done
   * - ``0x01``
     - BUSY
     - a write to ``CTRL`` with a start, or to a training register, while a run is active; nothing is written
   * - ``0x02``
     - BAD_FRAME
     - missing marker, wrong length or a count outside 1 to 32
   * - ``0x03``
     - BAD_ADDRESS
     - an address in the range is unmapped, or a write names a read-only register; nothing is written or read
   * - ``0x04``
     - NOT_READY
     - a start while the capture side is not idle with both FIFOs empty (for example during or just after a sample reset)
   * - ``0x05``
     - NO_FACTOR
     - a continued start while the factor-valid flag is clear
   * - ``0x06``
     - BAD_CONFIG
     - a start whose training registers are out of range (see ``CTRL``)
   * - ``0x07``
     - BAD_OPCODE
     - an unknown opcode

The checks are made in this order: the marker (BAD_FRAME), the opcode (BAD_OPCODE, whatever the count and length), the count and length (BAD_FRAME), then BUSY, BAD_ADDRESS, NOT_READY, NO_FACTOR and BAD_CONFIG. So a packet that is both too long and busy is answered BAD_FRAME, and a write of ``STATUS`` and ``DELAY_CFG`` during a run is answered BUSY. Only BAD_FRAME and BAD_OPCODE packets are counted in ``BAD_PACKETS``. Requests are taken one at a time: a request is checked one or two cycles after its last word, and the next one is not checked while a response is still leaving.

An event packet is a header (opcode ``0xE``, count 1) and one data word. Events are sent only between packets, and a pending event goes ahead of a pending response at a packet boundary. At most one event of each code is pending, and a second one of the same code is merged into the first while the first still waits in the block, before its data word has been handed to the two-word output buffer of ``pkt_out`` (its data word is then the later one). When a RUN_DONE and a RUN_ABORTED event are both pending, RUN_DONE goes first.

.. list-table:: Events
   :header-rows: 1

   * - Code
     - Name
     - Data word
   * - ``0x01``
     - RUN_DONE
     - the ``STATUS`` register after the run has ended (run-active bit and phase clear), bit 11 included
   * - ``0x02``
     - RUN_ABORTED
     - the ``STATUS`` register after a capture was cut short by a sample reset, with bit 11 always 0. Bit 5 (capture ready) can be 0 or 1, because the sample side may or may not have recovered from the reset when the event is raised.

The data word is stored, bit 11 included, when the event is raised, so it does not change while the event waits.

Registers
---------

Registers are 32 bits wide. Unused bits read as 0 and are ignored on writes. A write of a training register during a run is refused with BUSY, so a run uses the values of its start and the training registers need no shadow copies.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x00``
     - ``CTRL``
     - W
     - 0
     - 0 start, 1 continue (1 keeps the stored factor and weights, 0 is a fresh start); reads as 0
   * - ``0x01``
     - ``STATUS``
     - R
     - 0
     - see below
   * - ``0x02``
     - ``DELAY_CFG``
     - RW, training
     - 0
     - 9:0 first lag of the search (or the delay itself when forced), 16 force
   * - ``0x03``
     - ``CORR_LEN``
     - RW, training
     - 1024
     - 12:0 correlation length in samples, even, 2 to 4032
   * - ``0x04``
     - ``FB_GAIN``
     - RW, training
     - ``0x4000``
     - 15:0 feedback gain, unsigned, 14 fraction bits
   * - ``0x05``
     - ``ORDER_SHIFT``
     - RW, training
     - 0
     - 3:0, 7:4, 11:8 and 15:12 left shift of orders 1, 3, 5 and 7
   * - ``0x06``
     - ``LAMBDA_ISQRT``
     - RW, training
     - ``0x20000``
     - 17:0 inverse square root of the forgetting factor, unsigned, 17 fraction bits
   * - ``0x07``
     - ``UPDATE_COUNT``
     - RW, training
     - 0
     - 12:0 requested number of updates
   * - ``0x08``
     - ``SNAP_INTERVAL``
     - RW, training
     - 0
     - 12:0 updates between coefficient sets, 0 for a set at the end of the run only
   * - ``0x09``
     - ``INIT_FACTOR``
     - RW, training
     - ``0x0000_0800``
     - 15:0 diagonal mantissa of a fresh factor (signed), 21:16 its row exponent (signed)
   * - ``0x10``
     - ``DELAY``
     - R
     - 0
     - 10:0 delay used by the last run (up to 1,086 when the search starts at lag 1,023)
   * - ``0x11``
     - ``PEAK``
     - R
     - 0
     - correlation metric at the chosen lag, bits 44:13
   * - ``0x12``
     - ``TX_POWER``
     - R
     - 0
     - transmit energy over the window, bits 43:12
   * - ``0x13``
     - ``FB_POWER``
     - R
     - 0
     - feedback energy over the window at the chosen lag, bits 43:12
   * - ``0x14``
     - ``UPDATES``
     - R
     - 0
     - 12:0 updates of the last run
   * - ``0x15``
     - ``DISCARDS``
     - R
     - 0
     - 15:0 updates of the last run whose saturation flag was set (a saturated running sum or a clamped projection, saturating count)
   * - ``0x16``
     - ``SETS``
     - R
     - 0
     - 15:0 coefficient sets sent by the last run
   * - ``0x17``
     - ``TRAIN_CYCLES``
     - R
     - 0
     - adapt_clk cycles of the last run from the start of the training phase to the last weight write of its last pass. The exact value follows the update schedule and is not specified, but it is less than the number of cycles from the start of the run to its RUN_DONE event.
   * - ``0x18``
     - ``BAD_PACKETS``
     - R
     - 0
     - 15:0 dropped request packets since the adapter reset (saturating)
   * - ``0x1F``
     - ``ID``
     - R
     - ``0x5344_5032``
     - block identifier of releases 1.2 and 1.3 (release 1.1 reads ``0x5344_5031`` and has no ``STATUS`` bit 11)

Every other address is unmapped.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - run active
   * - 3:1
     - phase: 0 idle, 1 capture, 2 alignment, 3 training, 4 sending the last set
   * - 4
     - factor valid
   * - 5
     - capture ready (sample side idle, both FIFOs empty)
   * - 6
     - transmit ``tvalid`` was low in some cycle between the first and the last stored sample of the last capture
   * - 7
     - feedback ``tvalid`` was low in some cycle between the first and the last stored sample of the last capture
   * - 8
     - last capture aborted by a sample reset
   * - 9
     - the last run's update count was clipped to the aligned window
   * - 10
     - a lane mantissa saturated in the last run
   * - 11
     - coefficient link held off: a beat of the current or last run waited on ``coef_ready``

Bits 6 to 8 change when a capture completes or an aborted run ends, and bits 9 and 10 change when a run ends. An aborted run clears bits 6, 7, 9 and 10, sets bit 8 and writes no result register.

Bit 11 is set at a rising edge of adapt_clk at which ``coef_valid`` is high and ``coef_ready`` is low, and reads 1 from the next cycle. Beats are offered only during a run (in training, and in phase 4 while the last set leaves), so the bit tells software that the consumer of the coefficient link slowed the run, in training or while its last set left. A run clears the bit at the end of its third cycle, counting the cycle in which the start is accepted as the first. The bit therefore shows the last run's value in the first three cycles of a run and reads 0 from the fourth until a beat waits. The end of a run leaves it as it is, so between runs it shows the last run's value. ``adapt_rst_n`` clears it and ``sample_rst_n`` does not change it. These cycles are those of the block's registers. At the ports, the first STATUS data word that can show a wait is the one accepted on ``pkt_out`` at the second adapt_clk edge after the edge at which the beat waited.

Starting a run
--------------

A write of ``CTRL`` with bit 0 set starts a run. It is answered, in this order of checks, BUSY while a run is active, NOT_READY unless capture ready is set, NO_FACTOR for a continued start while the factor-valid flag is clear, and BAD_CONFIG unless ``CORR_LEN`` is even and from 2 to 4032 and the first lag plus 63 plus ``CORR_LEN`` is at most 4096 (for a forced delay, the delay plus ``CORR_LEN`` at most 4096). Otherwise it is answered OK and the run starts in the cycle of the write. A write of ``CTRL`` with bit 0 clear is answered OK and does nothing.

A run goes through these phases:

1. Capture. Both streams start at the third or fourth sample_clk edge after the end of the run's third cycle, and each stores its next 4,096 valid samples from that edge on. A fresh start writes the initial factor into the lanes meanwhile.
2. Alignment. Unless the delay is forced, the lags from the first lag to the first lag plus 63 are ranked by the correlation metric, and the delay is the lag with the largest metric, the smallest lag on a tie. The energies are measured over the window at that delay.
3. Training. The number of updates is the smaller of ``UPDATE_COUNT`` and 4,092 less the delay, and a larger request is reported in ``STATUS`` bit 9. Coefficient sets are sent after every ``SNAP_INTERVAL`` updates and always after the last one.
4. The run ends when the last set has been accepted on the coefficient link and the last data word of every read response has been handed to the output buffer of ``pkt_out``, so that a read never returns values of two runs. The result registers (``0x10`` to ``0x17``) are written and a RUN_DONE event is raised then, and no request is checked until the event is pending, so it leaves ahead of any later response.

A run with an update count of 0 runs the projection-only pass alone and sends the weights as stored.

Coefficient link
----------------

A coefficient set is 20 beats, one for each coefficient, in index order 0 to 19.

.. list-table:: Coefficient beat
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - real part, two's complement, 20 fraction bits
   * - 47:24
     - imaginary part, same format
   * - 52:48
     - coefficient index k
   * - 63:53
     - set number, counted from 0 after the adapter reset, modulo 2,048

Coefficient k multiplies basis term k of the memory polynomial, and the predistorter output is the sum over k of coefficient k times term k, with no conjugation. Term k = 5o + m (o = 0 to 3 for orders 1, 3, 5 and 7, m = 0 to 4 for the memory tap) is x(n - m) |x(n - m)|^(2o) at the predistorter's input x, with the order shifts of ``ORDER_SHIFT`` applied as in the basis generator. The link carries conj(w), the conjugate of the trained weight, because training minimizes d - w^H u.

A set is taken from a snapshot of one update, so it never mixes updates. The link may be held off by ``coef_ready`` for any time, and training then stalls at the next snapshot point until the set has left the snapshot buffer. The link's output stage holds two beats, so the last two beats of a set can still wait at the port while training goes on, and past its end.

Resets
------

``adapt_rst_n`` and ``sample_rst_n`` are active low. They are asserted asynchronously and released through reset synchronizers, two flip-flops of each clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``adapt_rst_n``
     - every adapter register, the factor-valid flag, the row exponents, a run in progress, both FIFOs and the whole sample side
     - the contents of all SRAMs (factor mantissas, weights, captured samples, basis)
   * - ``sample_rst_n``
     - the sample side (input stages, FIFO write sides, capture state) asynchronously, then the adapter side of the capture (FIFO read sides, start handshake, capture sequencer) by a synchronous clear
     - the engine, the registers, the factor and weights, every SRAM

A sample reset during a capture aborts the run: ``STATUS`` bit 8 is set, the run ends without training or a coefficient set, and a RUN_ABORTED event is sent. A sample reset outside a capture only clears capture ready until the sample side has come out of reset and reported idle again. An adapter reset during a run ends it silently.

Each reset must be held low for at least 4 cycles of sample_clk (32.6 ns). This covers the adapter-side synchronizer of the sample reset (two adapt_clk cycles plus one for the clear), and both reset synchronizers. ``pkt_in_tready`` rises at the third rising edge of adapt_clk after the release of ``adapt_rst_n`` (the fourth if the synchronizer resolves late), so the first word can be accepted at the next edge. After an adapter reset the next word on ``pkt_in`` starts a new packet. Capture ready rises at most four sample_clk cycles plus four adapt_clk cycles after the release (of the later reset when both were asserted). A start refused with NOT_READY in between may be repeated.

The block must be reset after power-up, and its outputs are undefined before the first reset. While the logic behind a port is in reset, ``pkt_in_tready``, ``pkt_out_tvalid`` and ``coef_valid`` are low and no sample is captured. The block may be reset with either clock stopped. An adapter reset with sample_clk stopped leaves the sample side in reset until two sample_clk edges after both resets are high.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write of a training register and the end of a run in the same cycle
     - the run-active bit at the write's last word decides: BUSY if the run had not ended by then
   * - A start and a sample reset in the same cycle
     - the start is refused with NOT_READY if the synchronized sample reset has reached the adapter side, otherwise it is accepted and the run is aborted as above
   * - A RUN_DONE event and a response ready at the same packet boundary
     - the event goes first
   * - Two writes of one register in one packet
     - impossible, since addresses in a packet are consecutive
   * - A read of a result register at the end of a run
     - the read's response leaves ahead of the RUN_DONE event with the values before the run's results are written if the read is checked before the run begins to end (after its last set has been accepted), and otherwise after the event with the new values
   * - ``coef_ready`` held low while a run ends
     - the run stays active in phase 4 until the set has left
   * - A beat waiting on ``coef_ready`` in the cycle in which a run ends
     - impossible, because a run ends only after its last set has been accepted and no beat is offered after that. Every wait of the run is in its RUN_DONE word.
   * - An adapter reset in the middle of a coefficient set
     - the run, the set and bit 11 are cleared, and ``coef_valid`` is low during the reset. Bit 11 reads 0 after the reset.
   * - A sample reset that aborts a capture
     - bit 11 is 0 in ``STATUS`` and in the RUN_ABORTED word, because the run cleared it at the end of its third cycle and no beat is offered before the run ends
   * - A start accepted while a RUN_DONE event waits (``pkt_out_tready`` held low)
     - the waiting event keeps the ended run's word, bit 11 included. ``STATUS`` bit 11 is cleared at the end of the new run's third cycle and may be set again by the new run. If the new run also ends while the first event still waits in the block (the output buffer is full), the two events merge and the word is the later run's, so the first run's word is lost and the start's response follows the merged event. This is the event rule of release 1.1, which release 1.2 keeps.
   * - A read of ``STATUS`` in the cycle in which bit 11 changes
     - the data word carries the register as it stood in the cycle in which the block hands that word to the output buffer of ``pkt_out``, so a change at the edge that ends that cycle shows in the next read
   * - A write that names ``STATUS``
     - refused like any write of a read-only register (BAD_ADDRESS, or BUSY during a run when the packet also names a training register), so bit 11 keeps its value
