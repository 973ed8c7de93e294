t2_estimator interface
======================

This document lists what you can see at the ports and in the registers of ``t2_estimator``. The specification gives the arithmetic behind each result. Together they are enough to verify the macro from its ports.

Ports
-----

The pin order on each edge follows the table, from west to east on the north and south edges and from south to north on the west and east edges. Budgets count from the mean clock arrival at the registers, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Clock
     - Budget in ``func``
     - Meaning
   * - ``clk_dsp``
     - in
     - 1
     - west
     -
     -
     - datapath clock, 9.114 ns
   * - ``clk_ring``
     - in
     - 1
     - west
     -
     -
     - ring clock, 40 ns
   * - ``rst_dsp_n``
     - in
     - 1
     - west
     - ``clk_dsp``
     - asynchronous
     - datapath reset, low active
   * - ``rst_ring_n``
     - in
     - 1
     - west
     - ``clk_ring``
     - asynchronous
     - ring reset, low active
   * - ``scan_mode``
     - in
     - 1
     - west
     -
     - static
     - 1 in the ``shift`` mode
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - west
     -
     - false path
     - scan chain inputs, chains 0 to 6 on ``clk_dsp``, chain 7 on ``clk_ring``
   * - ``scan_out``
     - out
     - 8
     - west
     -
     - false path
     - scan chain outputs
   * - ``smp_valid``
     - in
     - 1
     - west
     - ``clk_dsp``
     - 4.6 ns
     - a sample is present, at most one every 12 cycles
   * - ``smp_re``, ``smp_im``
     - in
     - 10 each
     - west
     - ``clk_dsp``
     - 4.6 ns
     - time-domain sample
   * - ``p1_valid``
     - out
     - 1
     - west
     - ``clk_dsp``
     - 4.6 ns
     - one-cycle pulse, a P1 was found
   * - ``p1_position``
     - out
     - 16
     - west
     - ``clk_dsp``
     - 4.6 ns
     - sample number of the peak, modulo 65,536, held until the next report. ``rst_dsp_n`` clears it to 0
   * - ``p1_ffo``
     - out
     - 12
     - west
     - ``clk_dsp``
     - 4.6 ns
     - angle of the A-B correlation at the peak, units of pi / 2048, held until the next report. ``rst_dsp_n`` clears it to 0
   * - ``ring_in_valid``
     - in
     - 1
     - west
     - ``clk_ring``
     - 20 ns
     - a frame is present
   * - ``ring_in_write``
     - in
     - 1
     - west
     - ``clk_ring``
     - 20 ns
     - 1 for a write, 0 for a read
   * - ``ring_in_addr``
     - in
     - 8
     - west
     - ``clk_ring``
     - 20 ns
     - node in bits 7:4, register in bits 3:0
   * - ``ring_in_data``
     - in
     - 16
     - west
     - ``clk_ring``
     - 20 ns
     - write data
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 1, 8, 16
     - east
     - ``clk_ring``
     - 20 ns
     - the frame after the last node, with read data filled in
   * - ``fft_valid``
     - in
     - 1
     - north
     - ``clk_dsp``
     - 3.6 ns
     - a carrier is present
   * - ``fft_ready``
     - out
     - 1
     - north
     - ``clk_dsp``
     - 3.6 ns
     - the carrier is accepted when both are high
   * - ``fft_p2``
     - in
     - 1
     - north
     - ``clk_dsp``
     - 3.6 ns
     - the carrier belongs to a P2 symbol
   * - ``fft_pn``
     - in
     - 1
     - north
     - ``clk_dsp``
     - 3.6 ns
     - the frame's PN bit for this symbol
   * - ``fft_cp``
     - in
     - 1
     - north
     - ``clk_dsp``
     - 3.6 ns
     - the carrier is a continual pilot, flagged by the frame controller
   * - ``fft_symbol``
     - in
     - 12
     - north
     - ``clk_dsp``
     - 3.6 ns
     - the standard's symbol index l in the frame, 0 for the first P2 symbol
   * - ``fft_carrier``
     - in
     - 15
     - north
     - ``clk_dsp``
     - 3.6 ns
     - carrier index k from the first active carrier of the mode in use, 0 to Nc - 1 in order within a symbol
   * - ``fft_re``, ``fft_im``
     - in
     - 12 each
     - north
     - ``clk_dsp``
     - 3.6 ns
     - FFT output
   * - ``est_valid``
     - out
     - 1
     - south
     - ``clk_dsp``
     - 3.6 ns
     - an estimate is present, one cycle per estimate, never stalled
   * - ``est_last``
     - out
     - 1
     - south
     - ``clk_dsp``
     - 3.6 ns
     - the estimate is for carrier Nc - 1
   * - ``est_kind``
     - out
     - 2
     - south
     - ``clk_dsp``
     - 3.6 ns
     - 0 data, 1 scattered pilot, 2 continual pilot, 3 P2 pilot
   * - ``est_carrier``
     - out
     - 15
     - south
     - ``clk_dsp``
     - 3.6 ns
     - carrier index k of the estimate
   * - ``est_re``, ``est_im``
     - out
     - 10 each
     - south
     - ``clk_dsp``
     - 3.6 ns
     - channel estimate
   * - ``est_cp_valid``
     - out
     - 1
     - south
     - ``clk_dsp``
     - 3.6 ns
     - a continual-pilot estimate is present, one cycle per estimate, never stalled
   * - ``est_cp_carrier``
     - out
     - 15
     - south
     - ``clk_dsp``
     - 3.6 ns
     - carrier index k of the continual pilot
   * - ``est_cp_re``, ``est_cp_im``
     - out
     - 10 each
     - south
     - ``clk_dsp``
     - 3.6 ns
     - least-squares estimate of the continual pilot

Inputs are driven by sg13g2_buf_4. Loads are 10 fF on ``fft_*`` and ``est_*``, 30 fF on ``p1_*`` and 20 fF on the rest. In the ``shift`` mode every port has 20 ns.

The FFT stream
^^^^^^^^^^^^^^

A carrier is accepted at a rising edge of ``clk_dsp`` where ``fft_valid`` and ``fft_ready`` are both high. While ``fft_valid`` is high and ``fft_ready`` low, the FFT must hold every ``fft_*`` input. Within a symbol, carriers arrive in index order from 0 to Nc - 1, and ``fft_symbol``, ``fft_p2`` and ``fft_pn`` are constant. ``fft_cp`` comes with each carrier and marks the continual pilots of the standard's tables. It is ignored in P2 symbols and on scattered pilots.

You present each 8 MHz DVB-T2 mode by its count of active carriers in ``CARRIERS``, from which the block takes the carrier mode:

.. list-table::
   :header-rows: 1

   * - FFT
     - Normal carrier mode
     - Extended carrier mode
   * - 1K, 2K, 4K
     - 853, 1705, 3409
     - none
   * - 8K
     - 6817
     - 6913
   * - 16K
     - 13633
     - 13921
   * - 32K
     - 27265
     - 27841

``fft_carrier`` counts from the first active carrier of the mode in use, so carrier 0 of the extended mode lies K_ext carriers (48, 144 or 288) below carrier 0 of the normal mode. ``fft_symbol`` carries the standard's symbol index l, and only its four low bits matter to the pilots. The block then applies the standard's reference sequence and scattered grid for that mode (specification, Classification). Any other value of ``CARRIERS`` is taken as a mode without an extended counterpart.

Edge pilots and the pilots of a frame-closing symbol are not kinds of their own, since a data symbol's carriers are classed only by the scattered grid of its ``fft_symbol`` and by ``fft_cp``:

- An edge pilot of a data symbol, carrier 0 or Nc - 1, has ``est_kind`` 1 in the symbols whose scattered grid passes through it. In the others it has 2 if ``fft_cp`` marks it and 0 if not. In a P2 symbol both edge carriers lie on the P2 grid in every 8 MHz mode and have ``est_kind`` 3.
- A frame-closing symbol is sent as a data symbol with its own index l. Its pilots on the scattered grid of l have ``est_kind`` 1 and enter the history like any scattered pilot. Its other pilots have ``est_kind`` 2 where ``fft_cp`` marks them and 0 elsewhere, and no estimate uses their values, except on ``est_cp_*`` for those marked. Marking all of them can exceed the density that the continual queue carries, so the stream is then held or continual pilots are lost from ``est_kind`` as described below.

``fft_ready`` is high during a symbol unless the continual queue is nearly full. It is low for at least one cycle after every symbol's last carrier, while the next carrier 0 is examined. While carrier 0 waits, it is examined in every cycle, and the configuration applied by the cycle before its acceptance counts, its weight set included. ``fft_ready`` can stay low before that carrier 0 for these reasons:

- ``rst_dsp_n`` is asserted, or the apply that follows its release has not landed.
- The weight set that the symbol wants is being reloaded, or waits for the previous symbol's last estimate.
- The statistics of the data symbol two before it are not yet complete.
- The estimates of earlier symbols have slipped behind their lag, until they have caught up. A carrier 0 is accepted only while at most 108 of them are still to come (specification, Estimate stream).
- The continual queue is nearly full.

Between symbols and after the apply that follows ``rst_dsp_n``, ``fft_ready`` stays low until a carrier is offered, so the FFT raises ``fft_valid`` without waiting for ``fft_ready``. A carrier other than 0 offered then is accepted and discarded, with the rest of its symbol.

The continual queue carries each continual pilot of a symbol that gives estimates from the extractor to ``est_kind``. It holds 16 entries and is nearly full when its entries, the flagged carriers of data symbols accepted in the last three cycles that have not reached it, and one carrier for a high ``fft_ready`` add up to 16. Inside a symbol, ``fft_ready`` drops only for this reason and for ``rst_dsp_n``, and never for more than 107 consecutive cycles, plus one for each cycle that the estimates slip from the previous symbol's carrier 0 on (specification, Overflow).

No flag pattern can stop the stream. When the queue is full and its entries wait for carriers that the hold keeps out, the stream is let in, and a continual pilot that then finds the queue full is lost from ``est_kind``: its carrier leaves with ``est_kind`` 0, while its estimate still leaves on ``est_cp_*``. The continual pilot accepted at edge n is lost when 16 earlier continual pilots of symbols that give estimates, not lost themselves, have their estimates registered at edge n + 7 or later. Every loss sets ``CP_LOST`` in ``STATUS``. A pattern that the hold alone lets through loses no pilot, so losses begin only with patterns such as 16 flagged carriers in a row.

The estimate stream
^^^^^^^^^^^^^^^^^^^

``est_valid`` is high for one cycle per estimate, and the equalizer must take every estimate. Estimates come in carrier order within a symbol and in symbol order, one for every accepted carrier of a seeded symbol. The estimate of carrier k is never registered before carrier k + 96 of the same symbol is accepted, or before the symbol's last carrier if that comes first. A data symbol that arrives before any P2 since ``rst_dsp_n`` gives no estimates, and neither do the carriers discarded after a release until the first carrier 0. ``est_kind`` is 2 for the carriers of a data symbol that have ``fft_cp`` set and are not scattered pilots, except for continual pilots lost by the continual queue (the FFT stream), which leave with 0.

Continual-pilot estimates
^^^^^^^^^^^^^^^^^^^^^^^^^

``est_cp_valid`` is high for one cycle for each continual pilot of every accepted data symbol, whether the symbol gives estimates on ``est_*`` or not. The estimate of a carrier accepted at edge n is registered at edge n + 3, so the pilots come in carrier order and in symbol order, and the equalizer must take every one. ``est_cp_re`` and ``est_cp_im`` are the least-squares estimate with ``GAIN_CP``, and ``est_cp_carrier`` is the pilot's index k. The three hold their values between estimates, and ``rst_dsp_n`` clears them to 0. P2 symbols and the carriers discarded after a release of ``rst_dsp_n`` give no continual-pilot estimates.

Registers
---------

All registers are 16 bits and belong to the ``clk_ring`` domain. A register that the table marks as applied is copied to the ``clk_dsp`` side by ``APPLY`` and takes effect at the next symbol's first carrier. Unused bits and unlisted addresses read 0, and writes to them do nothing. ``rst_ring_n`` returns every register to its reset value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Applied
     - Fields
   * - 0x00
     - ``APPLY``
     - W, R
     - 0
     - no
     - a write starts an apply. Bit 0 reads 1 while an apply is pending or in flight (``APPLY_BUSY``)
   * - 0x01
     - ``STATUS``
     - R, W
     - 0
     - no
     - bits 1:0 class and bit 2 cubic of the latest symbol started (bit 2 is 0 after a P2 symbol starts), bit 3 history seeded (1 from the first P2 after ``rst_dsp_n``, which alone clears it), bit 4 weight set valid (0 from the start of a reload to its end, and from a table write into the loaded set until that set has reloaded), bit 5 ``CP_LOST``, bits 15:8 count of P1 reports modulo 256. ``CP_LOST`` is set when a continual pilot has been lost from ``est_kind``, and stays set until a write to ``STATUS`` with bit 5 at 1 clears it. The write's other bits do nothing
   * - 0x10
     - ``CARRIERS``
     - W, R
     - 27841
     - yes
     - bits 14:0 Nc, the active carriers of the mode in use, which also give the carrier mode (The FFT stream)
   * - 0x11
     - ``PATTERN``
     - W, R
     - 0x0011
     - yes
     - bits 1:0 Dx (0: 3, 1: 6, 2: 12, 3: 24), bits 3:2 Dy (0: 2, 1: 4, 2: 16), bit 4 Dp (0: 3, 1: 6)
   * - 0x13
     - ``SYMBOL_WORDS``
     - W, R
     - 774
     - yes
     - bits 10:0 W
   * - 0x20
     - ``GAIN_P2``
     - W, R
     - 2048
     - yes
     - bits 11:0
   * - 0x21
     - ``GAIN_SP``
     - W, R
     - 2048
     - yes
     - bits 11:0
   * - 0x22
     - ``GAIN_CP``
     - W, R
     - 2048
     - yes
     - bits 11:0
   * - 0x30
     - ``MODE_FORCE``
     - W, R
     - 0
     - yes
     - bits 1:0, 0 or 3 from the Doppler metric, 1 linear, 2 cubic
   * - 0x31
     - ``CLASS_FORCE``
     - W, R
     - 0
     - yes
     - bit 2 force, bits 1:0 class
   * - 0x32
     - ``DOPPLER_SHIFT``
     - W, R
     - 3
     - yes
     - bits 3:0
   * - 0x33
     - ``CLASS_SHIFTS``
     - W, R
     - 0x0124
     - yes
     - bits 3:0 ``CLASS_SHIFT0``, bits 7:4 ``CLASS_SHIFT1``, bits 11:8 ``CLASS_SHIFT2``
   * - 0x40
     - ``TABLE_ADDRESS``
     - W, R
     - 0
     - no
     - bits 8:0 word of the weight table
   * - 0x41 to 0x44
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - W, R
     - 0
     - no
     - bits 15:0 to 63:48 of the word
   * - 0x45
     - ``TABLE_WRITE``
     - W, R
     - 0
     - no
     - a write starts a table write of ``TABLE_DATA`` to ``TABLE_ADDRESS``. Bit 0 reads 1 while it is pending or in flight (``TABLE_BUSY``)
   * - 0x50
     - ``P1_THRESHOLD``
     - W, R
     - 65535
     - yes
     - bits 15:0, takes effect when the apply lands

The nodes stand in the ring in the order 0, 1, 2, 3, 4, 5, so a frame reaches ``ring_out_*`` six ``clk_ring`` cycles after it enters. A read returns the register's value at the cycle in which the frame passes its node. ``STATUS`` is refreshed from the ``clk_dsp`` side by the status crossing, so it can be 3 to 10 ``clk_ring`` cycles old.

A loss of a continual pilot is carried by the next status snapshot, which lands 3 to 10 ``clk_ring`` cycles later. ``CP_LOST`` then holds it, however many snapshots follow, until software clears it. To see whether losses continue, write 1 to bit 5 and read ``STATUS`` again later. If a snapshot with the bit set lands in the cycle of the write, ``CP_LOST`` stays set.

Any write to ``APPLY`` or ``TABLE_WRITE`` starts the operation, whatever its data. A write while the same operation is busy is ignored, so software polls the busy bit first. The apply captures the ring's registers five ``clk_ring`` cycles after ``APPLY`` passes node 0, so every register written by an earlier frame is included, and its request rises one cycle later. ``APPLY_BUSY`` reads 1 from the cycle after ``APPLY`` passes node 0 until the apply lands, and also while ``rst_dsp_n`` is asserted, since the ``clk_dsp`` side's own apply is pending then. A table write captures ``TABLE_ADDRESS`` and ``TABLE_DATA`` as ``TABLE_WRITE`` passes node 4, and its request rises at the next ``clk_ring`` edge unless ``rst_dsp_n`` holds it back. A ``rst_ring_n`` before that edge drops the write. ``TABLE_BUSY`` reads 1 from the cycle after ``TABLE_WRITE`` passes node 4 until the write has landed and the handshake is idle again, also while ``rst_dsp_n`` holds the write back. Software must not change ``TABLE_ADDRESS`` or ``TABLE_DATA`` while ``TABLE_BUSY`` is set, nor an applied register while ``APPLY_BUSY`` is set, because the apply captures its registers in a cycle that software does not see, and a change in that cycle is taken or not.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A bank write and a bank read in one cycle, one bank
     - The write goes first and the read follows in the next cycle. Estimates are unchanged and the output does not stall.
   * - A ring table write and a reload read in one cycle
     - The write goes first and the read follows in the next cycle.
   * - A ring table write into the set being reloaded
     - The reload starts again from its first word, so the loaded weights equal the table.
   * - A ring table write into the loaded set, between reloads
     - Valid clears. The symbol in progress keeps its weights, and the next symbol reloads the set.
   * - An apply that lands during a symbol
     - The symbol in progress keeps its parameters. The next symbol's first carrier takes the new ones.
   * - ``rst_dsp_n`` alone, in mid-traffic
     - ``fft_ready``, ``est_valid``, ``est_cp_valid`` and ``p1_valid`` drop at once. Estimates of the interrupted symbols are lost, and the continual queue empties. After release, the apply is requested again, carriers are discarded until the next carrier 0, data symbols give no estimates until a P2 has passed, and P1 results wait for 2,048 samples. The ring's registers are unchanged. A table write not yet acknowledged stays pending, with ``TABLE_BUSY`` at 1, and is requested again after release. If it had already landed, the same word is written again.
   * - ``TABLE_WRITE`` during ``rst_dsp_n``, or passing node 4 at the first or second ``clk_ring`` edge after it rises
     - The write is captured and waits with ``TABLE_BUSY`` at 1. Its request rises at the third ``clk_ring`` edge after ``rst_dsp_n`` rises, once the ``clk_ring`` end of the handshake is released, and the word lands. ``TABLE_BUSY`` then clears. A ``TABLE_WRITE`` sent while the first write waits is ignored, as at any other time.
   * - The first cycle after ``rst_dsp_n`` rises
     - ``fft_ready`` is still low, since the apply has not landed. The reset synchronizer releases at the second rising edge of ``clk_dsp`` after ``rst_dsp_n`` rises, so the first sample taken is one presented at the third edge or later. It becomes sample 0. A sample offered earlier is ignored.
   * - A continual pilot lost during ``rst_dsp_n`` or ``rst_ring_n``
     - ``rst_dsp_n`` clears a loss that no snapshot has taken yet, and ``STATUS`` keeps its last snapshot until the first one after the release, ``CP_LOST`` included. ``rst_ring_n`` clears ``CP_LOST``, and ``STATUS`` reads 0 for up to 10 ``clk_ring`` cycles after its release.
   * - ``rst_ring_n`` alone, in mid-traffic
     - The ring's registers return to their reset values and ``ring_out_valid`` is low. Frames presented during the reset are lost. The datapath keeps its applied configuration and streams on. A table write or apply whose request has risen completes with its own data. An apply whose request has not risen is requested after the release and carries the reset values. A table write whose request has not risen is dropped, and ``TABLE_BUSY`` reads 0 after the release.
   * - ``rst_ring_n`` asserted at the edge that captures an apply or a table write
     - The request does not rise, whether the reset reaches the held word's registers before or after the edge, so no partly reset word is sent. The outcome is that of a reset before the request, as in the row above. A reset after the request edge lets the transfer complete with the word captured one edge earlier.
   * - The first cycle after ``rst_ring_n`` rises
     - The reset synchronizer releases at the second rising edge of ``clk_ring`` after ``rst_ring_n`` rises, so the first frame taken is one presented at the third edge or later. A frame presented earlier is ignored.
   * - Both resets together
     - Each behaves as above. The apply that ``rst_dsp_n`` requests waits for ``rst_ring_n`` to be released and then carries the reset values of the ring's registers. A table write whose acknowledge has not returned is dropped.
