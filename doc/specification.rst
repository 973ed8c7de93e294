t2_estimator specification
==========================

The t2_estimator macro is the P1 detector and the scattered-pilot channel estimator of a single-tuner DVB-T2 demodulator for 8 MHz channels. It is hardened flat on IHP SG13G2 as one level, ``t2_estimator``, and sits in a strip between the FFT to the north and the equalizer and time deinterleaver to the south.

Two streams pass through it. Time-domain samples enter on the west edge at 9.142857 MS/s and feed the P1 detector, which reports the P1 position and the fractional frequency offset. FFT carriers enter on the north edge at one carrier per cycle. The estimator removes the reference sequence and the boost from the pilots, keeps a history of scattered pilots in four SRAM banks, interpolates it in time, filters it in frequency with a Wiener filter, and delivers one channel estimate for every accepted carrier on the south edge. A register ring on its own clock configures both and reads their status.

Every result is bit-exact to the reference model in ``model/``. The ports and registers are listed in the interface document, which is the reference for verification.

The RTL is frozen at commit ``f9f06bd``, which carries release 1.1's RTL (commit ``2f993e4``) with the continual overflow change and the repairs of the reference sequence, the carrier modes, the output slip, the table write during ``rst_dsp_n`` and the request edge under ``rst_ring_n``. The outline is the one that the Floorplan section derives. Release 1.2 is laid out from this RTL by a new run of the flow. From then on an RTL change needs a reason from a report, a review or a failing test, and the reason goes into the commit and the run record that follows it. The first freeze, at commit ``8267479``, fixed the outline, and the RTL changes since then answer the findings S1, S2, S4 and S1d of the design review. The head copies of S1d came after release 1.0, which was built from commit ``5c6dbc7``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk_dsp``
     - clock port
     - 9.114 ns (109.714 MHz, 12 times the sample rate)
   * - ``clk_ring``
     - clock port
     - 40 ns (25 MHz), asynchronous to ``clk_dsp``
   * - ``rst_dsp_n``
     - reset port
     - asynchronous assertion, synchronous release in the ``clk_dsp`` domain
   * - ``rst_ring_n``
     - reset port
     - asynchronous assertion, synchronous release in the ``clk_ring`` domain
   * - ``func``
     - mode
     - ``scan_mode`` = 0, ``scan_en`` = 0, both clocks at their own periods
   * - ``shift``
     - mode
     - ``scan_mode`` = 1, ``scan_en`` = 1, both clocks at 40 ns

Setup uncertainty is 0.27 ns and hold uncertainty 50 ps on every clock in every mode. Setup is judged at slow_1p08V_125C and hold at both the slow and the fast corner, with 5% OCV.

Each reset acts on its own domain alone.

While ``rst_dsp_n`` is asserted, ``fft_ready``, ``est_valid``, ``est_cp_valid`` and ``p1_valid`` are low. The reset returns the ``clk_dsp`` copy of the configuration to its reset values, marks the pilot history and the loaded weight set empty, empties the continual queue, clears the channel statistics, the P1 sample count and the count of P1 reports, and clears both ends of every crossing's handshake. A table write that the reset holds back or cuts off stays pending on the ``clk_ring`` side and lands after release. After release, the ``clk_dsp`` side asks the ring for one apply of the configuration held there, and ``fft_ready`` stays low until that apply lands. It then accepts and discards carriers until the first carrier whose ``fft_carrier`` is 0, so no bank is written from a partial symbol. Data estimates resume after the next P2 symbol has seeded the history, and continual-pilot estimates with the first data symbol accepted. P1 results resume once 2,048 samples have been received after release.

While ``rst_ring_n`` is asserted, the ring ignores ``ring_in_*``, drives ``ring_out_valid`` low and returns its registers to their reset values. The datapath keeps the configuration that it last applied. A transfer whose request has risen completes with its own data. A command whose request has not risen is held back, and the Crossings section gives what becomes of it. The first frame on ``ring_in_*`` that is taken after release is the one presented at the third rising edge of ``clk_ring`` after ``rst_ring_n`` rises, since the reset synchronizer releases at the second.

In ``shift`` mode every reset synchronizer is bypassed, so ``rst_dsp_n`` and ``rst_ring_n`` reach the registers directly, and every clock gate is forced open.

Every flop is on a scan chain, and the block has no spare cells.

Number formats
--------------

Every value is two's complement. Every narrowing rounds half away from zero and then saturates:

.. code-block:: text

   rnd(x, s) = (x + 2^(s-1)) >> s            for x >= 0
             = -((-x + 2^(s-1)) >> s)        for x < 0
   sat(x, b) = min(max(x, -2^(b-1)), 2^(b-1) - 1)

A complex value is a pair (re, im), and every complex operation rounds and saturates each part on its own.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - FFT carrier ``fft_re``, ``fft_im``
     - 12 bits signed
   * - Least-squares estimate, interpolated pilot, estimate
     - 10 bits signed, each part
   * - Pilot gain (``GAIN_P2``, ``GAIN_SP``, ``GAIN_CP``)
     - 12 bits unsigned, the estimate is Y times gain over 2^13
   * - Time-interpolation coefficient
     - 14 bits signed, 10 fractional bits
   * - Filter weight
     - 12 bits signed, 10 fractional bits
   * - Sample ``smp_re``, ``smp_im``
     - 10 bits signed

Symbol parameters
-----------------

A symbol takes the pattern registers of the configuration applied by the cycle before its first carrier is accepted, and keeps them to its last estimate. While carrier 0 waits, it is examined in every cycle, and the configuration applied by the cycle before its acceptance counts, its weight set included. An apply that lands during a symbol therefore takes effect at the next symbol.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
   * - Nc
     - active carriers, ``CARRIERS`` (carrier index k runs from 0 to Nc - 1)
   * - Dx, Dy
     - scattered-pilot spacing in carriers (3, 6, 12 or 24) and in symbols (2, 4 or 16)
   * - Dp
     - P2 pilot spacing (3 or 6)
   * - C
     - columns of the Dx grid, floor((Nc - 1) / Dx) + 1, derived by the hardware from Nc
   * - W
     - words of one stored symbol, ceil(ceil(C / Dy) / 3), written by software as ``SYMBOL_WORDS``
   * - l
     - symbol index in the frame, ``fft_symbol`` (P2 symbols first)
   * - l0
     - the last P2 symbol's index plus 1
   * - m
     - data symbol number in the frame, l - l0
   * - g
     - group of a data symbol, floor(m / Dy) + 1. The P2 symbol is group 0.

The pattern, Dx, Dy and Dp, and the size W are written by software, which must keep W equal to its formula. The hardware does not check it. The DVB-T2 patterns map onto them as follows (PP1 3/4, PP2 6/2, PP3 6/4, PP4 12/2, PP5 12/4, PP6 24/2, PP7 24/4, PP8 6/16).

Pilot extractor
---------------

Classification
^^^^^^^^^^^^^^

The standard ties the reference sequence and the scattered grid to the carriers' frequencies. In 8K, 16K and 32K the extended carrier mode adds K_ext carriers at each edge of the normal mode, so the same carrier has an index K_ext higher in the extended mode. The block takes the mode from ``CARRIERS`` and counts k from the first active carrier of the mode in use. The mode sets S, the index of the reference sequence at carrier 0, and K, the offset of the scattered grid:

.. list-table::
   :header-rows: 1

   * - ``CARRIERS``
     - Mode
     - S
     - K
   * - 6817, 13633, 27265
     - 8K, 16K, 32K normal
     - 48, 144, 288 (K_ext)
     - 0
   * - 6913, 13921, 27841
     - 8K, 16K, 32K extended
     - 0
     - 48, 144, 288 (K_ext)
   * - 853, 1705, 3409 and any other value
     - 1K, 2K, 4K, which have no extended mode
     - 0
     - 0

Because Dx divides K_ext, the scattered grid's offset is a shift of the symbol index. The grid symbol lg = l + K / Dx places the scattered pilots and the columns that a data symbol carries. lg mod Dy differs from l mod Dy only for PP7 and PP8 in 8K and 16K extended, by 2 and 8 symbols.

Each carrier k of symbol l is of one kind, which ``est_kind`` later repeats:

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Rule
   * - data
     - 0
     - none of the others
   * - scattered pilot
     - 1
     - data symbol, and (k - K) mod (Dx Dy) = Dx (l mod Dy), which is k mod (Dx Dy) = Dx (lg mod Dy)
   * - continual pilot
     - 2
     - data symbol, not scattered, and ``fft_cp`` is set
   * - P2 pilot
     - 3
     - P2 symbol, and k mod Dp = 0

The frame controller sets ``fft_cp`` on the carriers that the standard's continual-pilot tables name for the symbol's FFT size and pattern. A flagged carrier that is also a scattered pilot stays a scattered pilot, because the tables can place a continual pilot on the scattered grid. In a P2 symbol the flag is ignored, and P2 pilots and data are classed by the rules above.

Reference sequence
^^^^^^^^^^^^^^^^^^

The standard's sequence w comes from the generator x^11 + x^2 + 1, all ones at index 0, so w(n + 11) = w(n) xor w(n + 2). Its first bits are 1111111111100000000011000000011110000011. Carrier k takes w(k + S), with S from the table under Classification, from an 11-bit register x[10:0] that is loaded at carrier 0 of every symbol with the state at index S:

.. code-block:: text

   x    = 0x7ff, 0x7f6, 0x45c, 0x5ef    at carrier 0, for S = 0, 48, 144, 288
   w    = x[10]
   x    <- {x[9:0], x[10] ^ x[8]}       after each carrier
   r(k) = w(k + S) ^ fft_pn

where ``fft_pn`` is the frame's PN bit for the symbol, given with each carrier by the upstream frame controller.

Least-squares estimate
^^^^^^^^^^^^^^^^^^^^^^

A pilot was sent as +A for r = 0 and -A for r = 1, with its boost A. The estimate removes both with the gain register of its kind, G = ``GAIN_P2``, ``GAIN_SP`` or ``GAIN_CP`` (nominally 2^11 / A):

.. code-block:: text

   s    = r(k) ? -1 : +1
   h.re = sat(rnd(s * Y.re * G, 13), 10)
   h.im = sat(rnd(s * Y.im * G, 13), 10)

Continual-pilot estimates are not stored in the pilot history. They leave on their own output.

Continual-pilot output
^^^^^^^^^^^^^^^^^^^^^^

Every continual pilot of every accepted data symbol leaves on ``est_cp_*`` with its carrier index, for the equalizer's common-phase tracking. The value is the least-squares estimate above, formed with ``GAIN_CP``. It is registered 3 cycles after its carrier is accepted, so the pilots leave in carrier order, at most one a cycle, and the output never stalls.

The estimate needs no history, so a data symbol that arrives with an empty history delivers its continual pilots on ``est_cp_*`` although it gives nothing on ``est_*``. Carriers that are discarded after a release of ``rst_dsp_n`` deliver none.

Continual queue
^^^^^^^^^^^^^^^

``est_kind`` is 2 for the carriers classed as continual pilots in the symbols that give estimates. The estimate of carrier k leaves about L carriers after the carrier is accepted, so the classification travels to the tap network in a queue of 16 entries. Each entry holds the symbol's 2-bit id and the carrier index. The extractor side pushes an entry for each continual pilot of a symbol that gives estimates, in the cycle in which the pilot is registered on ``est_cp_*``. The tap network compares the oldest entry with the id and index of the carrier whose taps it registers. When both match in a data symbol and the carrier is not a scattered pilot, it marks the carrier continual and pops the entry. Only symbols that give estimates push, so every entry is popped, in order. RTL assertions check that the queue never holds more than 16 entries and is never popped while empty.

An entry is pushed 3 cycles after its carrier is accepted and popped when the carrier's taps are registered, 3 cycles before its estimate. With the latency of the Estimate stream section, the queue therefore holds the continual pilots among the last L + 9 + R carriers accepted (107 at F = 4), plus one carrier for each cycle that the output has slipped within the symbol. The window can span the end of one symbol and the start of the next.

``fft_ready`` is a register, so symbol control decides a cycle ahead. It holds ``fft_ready`` low in the next cycle when the entries in the queue, the flagged carriers in the three stages ahead of the queue, and the carrier that the current ``fft_ready`` may still let in add up to 16. Every push then finds room, even if no entry leaves meanwhile. The stages count every flagged carrier of a data symbol, scattered pilots and symbols without estimates included, so the reserve can exceed the pushes that follow.

While the output keeps pace, the queue and its stages hold the flags among about 107 consecutive carriers, and the reserve adds up to 4 more. With 16 entries the stream is therefore never held while fewer than 12 carriers in any 107 consecutive carriers are flagged, counted across symbol boundaries, a density of about one in nine. The standard's continual pilots are a few percent of the carriers.

Overflow
^^^^^^^^

Entries leave the queue only as their carriers are planned, and the filter plans a carrier only once the input has reached L carriers beyond it. A hold therefore ends by itself while the filter can still plan, because every pop makes room. It could never end once the queue is full and the filter waits at the lag of the symbol being input with nothing in flight, since only an accepted carrier moves the lag. Symbol control lets the stream in then: in that state alone the hold is released, even with the queue full. This happens only for patterns that would otherwise stop the stream for good, such as 16 flagged carriers in a run, so every pattern that the hold alone lets through is carried exactly as before.

A push that finds 16 entries and no entry leaving in the same cycle is lost. The pilot still leaves on ``est_cp_*``, since that output needs no queue, but its carrier leaves on ``est_*`` with ``est_kind`` 0, because the head of the queue is a later pilot. The entries after it are pushed and popped in order as before. At the ports, the continual pilot accepted at edge n is lost when 16 earlier continual pilots of symbols that give estimates, not lost themselves, have their estimates registered at edge n + 7 or later.

A lost push sets a flag on the ``clk_dsp`` side, which the next status snapshot carries to ``CP_LOST`` in ``STATUS`` (bit 5) and clears. ``CP_LOST`` stays set until software writes 1 to it, so every loss is seen, whichever cycle it falls in. ``rst_dsp_n`` clears the ``clk_dsp`` flag and ``rst_ring_n`` clears ``CP_LOST`` (interface document, Registers).

The hold ends once the filter has planned up to the lag of the symbol being input. Within a symbol the filter is at most R + 1 carriers behind that point, plus one carrier for each cycle that the output has slipped since the previous symbol's carrier 0 was accepted (Estimate stream), and at a symbol's start it also has the previous symbol's last L carriers to plan. The planned carriers leave the plan 6 cycles later, and one cycle more for the registered ``fft_ready``. Inside a symbol, from the acceptance of its carrier 0 to that of its last carrier, ``fft_ready`` is therefore low for at most L + R + 9 + s consecutive cycles, 107 at F = 4, where s is the number of cycles slipped from the acceptance of the previous symbol's carrier 0 on: one for each read that a bank write delays, and one for a symbol start after a symbol of grid spacing 3 (Estimate pipeline). ``rst_dsp_n`` is the only other cause, and drops ``fft_ready`` at once.

Pilot history
-------------

Layout
^^^^^^

The history holds scattered pilots on the Dx grid, column c = k / Dx. A data symbol carries column c when c mod Dy = lg mod Dy, with the grid symbol lg of Classification. A stored symbol holds the columns that one symbol carries, in ascending order. Column c has slot rho = c mod Dy and index j = floor(c / Dy) in its stored symbol, and lies in word w = floor(j / 3) at lane f = j mod 3.

.. code-block:: text

   word bits [20f + 9  : 20f]      h.re of lane f
   word bits [20f + 19 : 20f + 10] h.im of lane f
   word bits [63:60]               tag, g mod 16

Each estimate is written alone, with the bit mask of its lane and of the tag, so a word never needs assembling.

The Dy stored symbols of one group use the same bank or banks, slot after slot. The bank layout depends on the size of a group, Dy W words:

.. list-table::
   :header-rows: 1

   * - Case
     - Condition
     - Bank of group g
     - Address of column c
   * - one bank a group
     - Dy W <= 1024
     - g mod 4
     - rho W + w
   * - two banks a group
     - 1024 < Dy W <= 2048
     - 2 (g mod 2) + (rho >= Dy/2)
     - (rho mod Dy/2) W + w

With one bank a group, the banks hold the last four groups, and with two banks a group, the last two.

P2 as group 0
^^^^^^^^^^^^^

The P2 symbol's pilot spacing Dp divides Dx for every DVB-T2 pattern, so P2 has a pilot on every column of the Dx grid. While a P2 symbol streams, its pilot on each column c is written to group 0, slot c mod Dy. Group 0 is therefore the stored symbols that the first Dy data symbols would otherwise look back to, in the order in which they revisit their columns, and the circular store overwrites each P2 slot only when a data symbol carries that slot's columns again.

The first carrier of a P2 symbol marks the previous frame's history empty. With several P2 symbols in a frame, each one seeds group 0 again, so the last one counts, and l0 is its index plus 1. A data symbol that arrives before any P2 since ``rst_dsp_n`` writes no bank.

Taps
^^^^

For column c of data symbol l, with t = m mod Dy and q = floor(m / Dy):

.. code-block:: text

   d  = (lg - c) mod Dy                symbols since the column's latest occurrence
   g1 = (d <= t) ? q + 1 : q           group of that occurrence
   tap i (i = 0 .. T-1) is in group g1 - i, at the address of column c

All taps of a column lie at one address, each in a different bank. T is 2 for linear and 4 for cubic interpolation. Tap i is available when g1 - i >= 0 and the tag of the word read equals (g1 - i) mod 16. A missing tap takes the value of the nearest available newer tap. If tap 0 is missing, the column's interpolated value is 0.

When d = 0, tap 0 is the pilot that the current symbol has just written.

Interpolation mode
^^^^^^^^^^^^^^^^^^

Cubic needs four groups in the store, which only the one-bank-a-group case gives. A symbol therefore runs cubic only when Dy W <= 1024, whatever the Doppler metric or ``MODE_FORCE`` asks for. This is a limit of the specified memory. At the DVB-T2 sizes it makes these patterns linear only:

.. list-table::
   :header-rows: 1

   * - FFT
     - Patterns that run linear only
   * - 32K
     - PP2, PP3, PP8 (PP2: Dy W = 2 x 774 = 1,548)
   * - 16K
     - PP1 (4 x 387 = 1,548), PP2, PP3, PP8
   * - 8K and below
     - none

Time interpolator
-----------------

With u = d / Dy, the interpolator extrapolates the taps, which lie at -d, -d - Dy, -d - 2Dy and -d - 3Dy symbols, to the current symbol with Lagrange coefficients:

.. code-block:: text

   linear  L0 = 1 + u, L1 = -u
   cubic   Li = product over j != i of (u + j) / (j - i),  i, j in 0..3
   Ci      = round half away from zero of 1024 Li        (14 bits signed)
   T(c)    = sat(rnd(sum over i of Ci * tap_i, 10), 10)  each part

At d = 0 the linear coefficients are (1024, 0) and the cubic (1024, 0, 0, 0), so a carried column passes its own pilot. The largest cubic coefficient, at u = 15/16, is -5.42.

For a P2 symbol there is no time interpolation. T(c) is the P2 pilot estimate at carrier c Dp, and the P2 columns are numbered on the Dp grid.

Tap network and frequency filter
--------------------------------

The filter has ``FILTER_TAPS`` = F taps, 4 to 6. The design uses F = 4, the size nearest the planned cell count after the trial synthesis (``runs/``). For carrier k of a symbol with grid spacing D (Dx, or Dp for P2) and Cs columns:

.. code-block:: text

   c      = floor(k / D)                 column at or left of the carrier
   p      = k mod D                      phase
   a      = (F >= 5) ? 2 : 1             taps to the left
   col_i  = min(max(c - a + i, 0), Cs - 1)       i = 0 .. F-1
   est(k) = sat(rnd(sum over i of w[6p + i] * T(col_i), 10), 10)   each part

The weights w[e], e = 6p + i, are the loaded set's. Columns beyond either edge repeat the edge column.

Weight store
^^^^^^^^^^^^

The weight table holds 16 sets of 32 words. Set s = 4 x class + spacing code, with spacing codes 0, 1, 2 and 3 for D = 3, 6, 12 and 24. Weight e of set s lies in word 32 s + floor(e / 5), at bits [12 f + 11 : 12 f] with f = e mod 5. Bits 63:60 are not used. A set for spacing D has 6 D weights in ceil(6 D / 5) words (29 words for D = 24).

The weights of the loaded set are held in flops, beside a loaded-set register of class, spacing code and valid. A symbol wants the set of its class and its spacing. At each symbol's first carrier, if the wanted set differs from the loaded one or valid is clear, the set is reloaded before the symbol is accepted:

1. The reload waits for the previous symbol's last estimate, since the flops are in use until then.
2. It reads the set's words in order and loads the weights.
3. If a table write into the set being reloaded lands during the reload, the reload starts again from its first word.
4. It sets valid and the loaded-set register.

``fft_ready`` is low from the symbol's first carrier until the reload ends.

A table write lands in the ``clk_dsp`` domain as described under Crossings. A write into the 32 words of the loaded set clears valid, so the next symbol reloads it. The symbol in progress finishes with the weights that it started with. When a table write and a reload read meet at the table port in one cycle, the write goes first and the read follows in the next cycle.

``rst_dsp_n`` clears valid.

Channel statistics
------------------

For every data symbol, the statistics accumulate over its carried columns c (d = 0) in order, with h = tap 0:

.. code-block:: text

   P  += h.re^2 + h.im^2                                  every carried column whose tap 1 is available
   Rt += h.re * h1.re + h.im * h1.im                      the same columns, h1 = tap 1
   Rf += h.re * hp.re + h.im * hp.im                      every carried column after the first,
                                                          hp = tap 0 of the previous carried column

The sums are 32 bits, P unsigned and Rt and Rf signed, and saturate. After the symbol's last carried column:

.. code-block:: text

   cubic_wanted = (P - Rt) > (P >> DOPPLER_SHIFT)
   class        = [(P - Rf) > (P >> CLASS_SHIFT0)] + [(P - Rf) > (P >> CLASS_SHIFT1)] + [(P - Rf) > (P >> CLASS_SHIFT2)]

A data symbol uses the decisions of the data symbol two before it. The two are kept by the parity of a count of the data symbols that follow a P2, which ``rst_dsp_n`` clears with both decisions set to linear and class 0. A P2 does not restart the count. A data symbol that arrives before any P2 since ``rst_dsp_n`` neither counts nor accumulates statistics, since it has no history. A P2 symbol uses the class that the next data symbol will use, by the same parity, and updates nothing. ``MODE_FORCE`` and ``CLASS_FORCE`` override the decisions. A symbol's first carrier is not accepted until the statistics of the data symbol two before it are complete, which they always are unless that symbol's tail is still in the pipeline.

Estimate stream
---------------

Estimates leave in carrier order, one for each carrier accepted, for every symbol whose history is seeded (a P2 symbol, or a data symbol after a P2 since reset). A data symbol that arrives with an empty history is accepted and gives no estimates.

The output lags the input by L = 96 carriers. The estimate of carrier k is registered no earlier than the cycle in which carrier k + L of the same symbol is accepted. The last L carriers of a symbol follow its last input carrier without waiting. The next symbol's carriers can be accepted meanwhile, and its estimates follow the previous symbol's in order.

L covers the largest look-ahead of any filter size, so F can change without moving the lag. With F = 6 and Dx = 24, carrier 24c needs column c + 3, whose current pilot arrives 72 carriers later and is written into its bank 4 cycles after that, so the column can be read as soon as the lag lets carrier 24c go. A P2 symbol's pilots wait for the same lag in a delay line of 40 estimates, since P2 does not pass the banks.

The estimate of carrier k is registered at least 11 cycles after carrier k + L is accepted, and one cycle after the estimate before it at the earliest. A symbol's first estimate waits R cycles more for its first columns, with R as under Estimate pipeline (2 at F = 4), and the carriers behind it keep that distance until the FFT pauses. Beyond that distance the output slips a cycle for each read that a bank write delays, and a cycle at the start of each symbol that follows one of grid spacing 3 (see below). Only a pause of the input wins a slipped cycle back, so symbol control makes one. It holds a presented carrier 0 (``fft_ready`` low) until the output has caught up, so a symbol's carrier 0 is accepted only at an edge before which at most L + R + 10 estimates of earlier symbols (108 at F = 4) remain unregistered, the count with no slip. The slip of any estimate is then at most the cycles slipped since the carrier 0 of the symbol before its own was accepted.

With the FFT offering a carrier every cycle, a 32K symbol of 27,841 carriers takes 27,841 + L + 10 + R = 27,949 cycles from its first accepted carrier to its last estimate, plus the cycles that its own symbol and the symbol before it slip, against the limit of 27,841 + 512 = 28,353. The 32K patterns have Dx >= 6, and the testbench's 32K streams (PP2 and PP8) slip no cycle. The slip costs the input as many cycles of ``fft_ready`` low at the next carrier 0, so a stream of PP1 symbols (1K to 16K) takes at least Nc + 2 cycles of input a symbol instead of Nc + 1.

Estimate pipeline
^^^^^^^^^^^^^^^^^

The filter plans each carrier 6 cycles before it registers the carrier's taps, one carrier a cycle at most, in output order across symbols. A carrier is planned when the output lag lets it go and every column that it uses has been read, or is read in the same cycle. Columns are read only when a plan needs them. With R the filter taps right of the center (2 at F = 4 and 5, 3 at F = 6), the first carrier of column c asks for column c + R, and the read sequencer reads it in the cycle in which that carrier is planned. The read also waits until the column's current pilot, if any, has been written.

A symbol's first carrier uses columns 0 to R. Columns 0 to R − 1, the head columns, enter the pipeline in the R cycles before column R, once the lag lets carrier 0 go and the previous symbol has at most R − c carriers left to plan. The read side takes the next symbol as soon as the previous symbol's last column has passed the interpolator, so these reads overlap the previous symbol's last plans, and consecutive symbols follow without a gap in the plans, except after a symbol of grid spacing 3 (see below). While the FFT offers a carrier every cycle, every symbol's carriers are therefore planned R cycles after their lag opens, plus the slip described below.

Edge 0 is the clock edge at which a bank's address register loads with a read address.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Placed at
   * - 0
     - read address, one for each bank
     - center
   * - 1
     - the SRAM samples the address, and the access starts (7.3 to 7.5 ns at the slow corner)
     - bank
   * - 2
     - bank output register, 64 bits
     - bank pin edge
   * - 3
     - center input register: from each bank the 20-bit lane of the column, chosen at the bank side, after the tag check and the stand-in rule, with its coefficient
     - center
   * - 4
     - time-interpolation products
     - center
   * - 5
     - time-interpolation sums, rounded and saturated
     - center
   * - 6
     - tap network output, the F aligned taps of a carrier
     - center
   * - 7
     - filter products
     - center
   * - 8
     - filter sum, with the rounding half added
     - center
   * - 9
     - estimate, rounded and saturated, driving ``est_*``
     - south of center

Each bank's 64-bit output register sits at its pins, and the lane that the column needs is chosen there by a one-hot select loaded at edge 2. Only 20 bits of each bank cross the block to the center, which keeps the four converging buses narrow where they cross the carrier flow. The coefficients depend only on d, Dy and the mode, so they are looked up at edge 2 and registered at edge 3 with the taps, and the product stage holds only the multipliers.

A column read with a plan reaches the window at edge 5, the planned carrier's taps are registered at edge 6, and its estimate at edge 9. That carrier is the first to use the column, so every such read meets the bound of 9 cycles exactly.

When a bank write and a read meet on one bank in one cycle, the write goes first. The read and the carrier planned with it both follow in the next cycle, so the read still takes 9 cycles to its estimate, and the output slips by one cycle. This is the write contention that the bound excepts. The slip is counted in the symbol's time, and the testbench reports the number of delayed reads.

At a grid spacing of 3 (Dx = 3, or Dp = 3 in a P2 symbol) a symbol's last column is read with the plan of carrier Nc - 7, and the read side takes the next symbol only after that column has passed the interpolator. The head columns of the next symbol then enter a cycle later than the examination cycle at the input allows for, and the output slips one more cycle at that symbol's start, unless the input pauses or a reload waits for the output first. At larger spacings the last column is read early enough.

Slip bound
^^^^^^^^^^

The tap network registers a flag that the output is behind. It is set while the filter plans an older symbol than the latest one to give estimates, or has more than L + R + 3 carriers of that symbol left to plan, which is the count with no slip in the cycle in which the symbol's last carrier is accepted. Symbol control opens a symbol only while the flag is clear. The flag lags the plan by a cycle, so the decision at a carrier 0 sees the output of two cycles before its acceptance, and every symbol starts with the output on time within the reads delayed in those two cycles. Each hold cycle lets the filter plan one more carrier while no carrier enters, so the hold lasts as many cycles as the output has slipped.

The resources sized for the nominal lag keep their margins, because a symbol adds its slip to an output that starts on time:

- P2 delay line. With no slip, a P2 symbol keeps at most 33 estimates in the line at Dp = 3 and 17 at Dp = 6. Every Dp cycles of slip add one estimate at most, so the 40 entries leave room for 21 cycles of slip at Dp = 3. A P2 column reads no bank, and only the previous symbol's last L + R + 10 carriers are planned from the banks while the P2 streams. Those reads and the P2's bank writes both recur every Dx cycles, so once a write has delayed a read the two are out of step until the FFT pauses, and a pause gives back at least the cycle that a new meeting costs. A P2 symbol therefore slips by at most the two cycles of the decision, the cycle of its start and one delayed read.
- Banks. The oldest cubic tap of a column lies in the bank of group g1 - 3, which group g1 + 1 writes. The first symbol that can write it is the next one, and its writes into the word of column c, whose columns lie within 2 Dy of c, come at least Nc + 1 - 2 Dx Dy cycles after carrier c Dx was accepted. The read of column c follows that acceptance by at most L + R + 10 cycles plus the slip. A read is delayed only by a write, and a symbol makes at most ceil(C / Dy) data writes or C P2 writes, so the slip stays far below the margin of Nc + 1 - 2 Dx Dy - (L + R + 10) cycles, 722 at 1K PP1.
- Head copies. A head column is read when the lag lets carrier 0 go, plus R cycles and the slip, long before the next symbol starts writing, as the timing argument under Head copy requires.
- Symbol ids. A carrier 0 is accepted only while the filter plans the latest symbol that gives estimates, so the input is never more than one symbol ahead of the plans, and the 2-bit ids that the lag gate and the read side compare never wrap.

Head copy
^^^^^^^^^

The time interpolator forms one column a cycle, and a symbol's first carrier uses R + 1 columns, so the head columns of a data symbol must enter the pipeline 1 to R cycles before column R. Read from the banks, their first estimate would come 9 + R − c cycles after the read address. The head columns are therefore not read from the SRAMs. Each bank keeps a copy, in flops at its pin edge, of the words that hold head columns, and a head column takes its taps from the copy two edges after it enters the pipeline. A P2 symbol has no head columns, since all its columns come from the P2 delay line.

Column c < R has j = floor(c / Dy) <= 1 and lies in word 0 of its slot, at address k W with k < R, where k = rho (one bank a group) or rho mod Dy/2 (two banks a group). Each bank's copy holds the words at addresses k W for k = 0 to R − 1. Of each word it keeps the tag and the lanes that head columns can use, which are lane 0, and lane 1 when R = 3. The column descriptor carries a head flag and k.

.. list-table::
   :header-rows: 1

   * - Edge of a head column
     - Register loaded
   * - 0
     - column descriptor, as for a read, but no bank is enabled and no address register loads
   * - 1
     - descriptor and one-hot lane select
   * - 2
     - descriptor at the bank side, whose head flag and k select the copy's word of each tap bank for the tag check and the lane select
   * - 3
     - center input register, from the copy

From edge 3 on a head column follows the table of the estimate pipeline. The copy is read at edge 2, so the first estimate that uses column c is registered 7 + R − c cycles after its read, which is 9 and 8 cycles at F = 4 and F = 5. At F = 6 column 0 takes 10 cycles, so the bound holds only at F = 4 and F = 5. The descriptor of column c enters the pipeline 9 + R − c cycles before that estimate, but it carries no pilot data. A head column enables no bank, so a bank write never holds it back. It still waits until its current pilot, if any, has been written.

Every bank write to address k W, k < R, also writes the copy, from the same held word and at the edge at which the SRAM writes. The write sets the copy's tag, and its lane if the copy keeps that lane. The copy therefore equals the SRAM's word in the tag and the kept lanes. A head column sees the writes made up to its edge 2, where a bank read with its address at edge 0 would see those made up to edge 0. In a symbol of at least 853 carriers the head columns are read near carrier L, before the next symbol starts, so the only writes to a head word in between come from the symbol that carries the column. They go into the other lanes of the word, with the same tag, and change neither the tag check nor the lane. An assertion in the RTL requires that no write changes the tag or the lane of a head word while a head column that uses it is between edge 0 and edge 2.

The copy follows the address k W of the writes, so it serves only symbols with the W of those writes. It is valid from the first write of a P2 symbol, with that symbol's W, and becomes invalid at a write of a data symbol with another W. A data symbol whose W differs from the copy's, or that comes while the copy is invalid, reads its first R columns from the banks, with 9 + R − c cycles to their first estimate. This happens only when an apply changes ``SYMBOL_WORDS`` without a P2, which a DVB-T2 stream never does, since the FFT size and the pilot pattern change only at a frame's start. Inside one frame every tap that a head column reads was written in that frame, so the copy never needs the older contents of the banks.

The window holds F + R columns. The taps of a carrier are registered 6 cycles after its plan, and at Dx = 3 the plans meanwhile read up to two columns beyond the reach of the carrier being registered. At a symbol's end, the next symbol's first R columns arrive while the last carriers still use F columns.

The bound is checked end to end by an assertion in the RTL, which requires the estimate of every carrier planned with a read 9 edges after that read's address, and by ``scripts/latency_check.sh``. The script runs every testbench run with a monitor that measures, for every bank column read, the cycles from its read address to the first registered estimate that uses its column. For a head column it counts from the copy's read at edge 2. It fails when any bank read or head column takes more than 9 cycles without a bank write holding back the read that completes its plan, or when a head column read from the banks after a change of W takes other than 9 + R − c cycles. A second assertion requires that the read completing a symbol's first plan is issued at most 2 cycles after each head column, unless a bank write holds it back.

P1 detector
-----------

P1 is C-A-B: A is a 1K symbol of 1,024 samples, C repeats the first 542 samples of A and B the last 482, both shifted up by one carrier. The detector correlates C with A and A with B, and combines the two.

Samples arrive on ``smp_*`` at most one every 12 cycles. Sample n is s(n), with n = 0 for the first sample after ``rst_dsp_n`` is released. Any sample older than n = 0 reads as 0, whatever the SRAMs hold.

.. code-block:: text

   tw(n)    = (round(2047 cos(2 pi n / 1024)), round(-2047 sin(2 pi n / 1024)))   12 bits, a table of 1,024
   ss(n)    = sat(rnd(s(n) * tw(n mod 1024), 11), 10)                           shifted sample
   x1(n)    = sat(rnd(s(n) * conj(ss(n - 542)), 4), 16)                         C-A product
   x2(n)    = sat(rnd(ss(n) * conj(s(n - 482)), 4), 16)                         A-B product
   S1(n)    = S1(n - 1) + x1(n) - x1(n - 542)                                   26 bits
   S2(n)    = S2(n - 1) + x2(n) - x2(n - 482)                                   26 bits
   mag(z)   = max(|re|, |im|) + floor(min(|re|, |im|) / 2)
   M1(n)    = min(rnd(mag(S1(n)), 9), 65535)
   M(n)     = M1(n - 964) + min(rnd(mag(S2(n)), 9), 65535)                      17 bits

The products of negative index are 0. The leaving x2(n - 482) is computed again from the sample SRAM, so it equals the value that was added.

The sample SRAM holds s(n) at address n mod 1024. The product SRAM holds x1(n) at address n mod 542, and M1(n) at word 542 + floor(e / 2), half e mod 2, with e = n mod 964.

The peak search starts at the first sample n >= 2047 with M(n) >= ``P1_THRESHOLD``. It keeps the largest M over that sample and the next 1,023 (the first of equal values), with its n and S2(n). After the last of them it drives ``p1_valid`` high for one cycle, with ``p1_position`` = n mod 65536 and ``p1_ffo`` the angle of S2 at the peak.

The angle comes from a CORDIC in vectoring mode, in units of pi / 65536:

.. code-block:: text

   if re < 0:  x = -re, y = -im, z = (im >= 0) ? 65536 : -65536
   else:       x = re,  y = im,  z = 0
   for i in 0 .. 13:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + atan_i
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - atan_i
   atan_i  = round(65536 atan(2^-i) / pi)
   p1_ffo  = sat(rnd(z, 5), 12)                       units of pi / 2048

The twiddles count from sample 0, so the angle also holds the P1's start. With a frequency offset of df carriers and a P1 that starts at sample n0 = p1_position - 2047, the A-B product turns by 2 pi df 482 / 1024 - 2 pi n0 / 1024. Software removes the start term first, adding 4 ((p1_position + 1) mod 1024) units modulo 4096, and then takes df = p1_ffo / 2048 x 1024 / 964.

The report follows the window's last sample by a fixed 49 cycles of ``clk_dsp``, and a ``rst_dsp_n`` in that time loses it. A new search can start at the sample 1,024 after the one that ended the window.

.. list-table::
   :header-rows: 1

   * - SRAM word
     - Bits
   * - sample
     - s.re in 9:0, s.im in 19:10, 31:20 zero
   * - C-A product
     - x1.re in 15:0, x1.im in 31:16
   * - C-A magnitude
     - half 0 in 15:0, half 1 in 31:16

Register ring
-------------

The ring carries one frame a ``clk_ring`` cycle: valid, write, an 8-bit address and 16 bits of data. The address holds the node in bits 7:4 and the register in bits 3:0. Each node registers the frame. A frame addressed to a node writes the register, or for a read returns it in the data field. Every frame passes on to ``ring_out_*``, one cycle later for each node. The register map is in the interface document.

The ring holds its own copy of the configuration. Writing ``APPLY`` copies it to the ``clk_dsp`` side, and writing ``TABLE_WRITE`` writes a word of the weight table.

Crossings
^^^^^^^^^

Every crossing is held data qualified by a request and an acknowledge, each through a two-stage synchronizer.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Held data
   * - apply
     - ``clk_ring`` to ``clk_dsp``
     - the ring's copy of the configuration, captured one edge before the request rises
   * - table write
     - ``clk_ring`` to ``clk_dsp``
     - table address and 64-bit word, captured as ``TABLE_WRITE`` passes node 4
   * - status
     - ``clk_dsp`` to ``clk_ring``
     - class, mode, seeded history, weight set valid and P1 count, captured when the request rises

The sender raises its request with the held data stable, and holds both until the acknowledge returns. The receiver takes the data when it sees the request and raises its acknowledge, and the sender then drops the request. A new request waits for the acknowledge to fall.

Both ends of every handshake are reset by ``rst_dsp_n``, the ``clk_ring`` end through a reset synchronizer on the ``clk_ring`` side. ``rst_ring_n`` reaches neither, and the held data has no reset, so a transfer whose request has risen completes with its own data through any ``rst_ring_n``. The held data starts unknown at power-up and is never read before its first request.

On the ``clk_ring`` side the held data is captured at one edge and the request rises at a later one, and only if ``rst_ring_n`` has not been asserted since the capture. The reason is that ``rst_ring_n`` clears the ring's registers and the node decode asynchronously, and nothing orders its arrival at those flops against a clock edge. A reset that lands around the capture edge can leave a word in the held data that is partly old, partly written and partly reset. The request needs a flag of the command that the same reset clears before the next edge, so that word is never sent. This holds as long as the assertion of ``rst_ring_n`` reaches the flag less than one ``clk_ring`` period after it reaches the registers. An assertion in each of the two crossings requires that a request rises only on held data captured with ``rst_ring_n`` released at the capture edge and at the edge after it.

The apply waits four cycles after ``APPLY`` passes node 0, so that register writes sent before it have landed, and is then pending. While the handshake is idle, the configuration is captured and an armed flag set, and the request rises at the next edge. ``rst_ring_n`` clears the armed flag and leaves the apply pending, so an apply whose request has not risen is captured again after the release and carries the reset values. ``rst_dsp_n`` sets the apply pending, since every release is followed by one apply.

``TABLE_WRITE`` captures the address and word as it passes node 4, while ``TABLE_BUSY`` is clear, and sets the write pending. The request rises at the next edge at which the ``clk_ring`` end of the handshake is out of reset, and the write stays pending until its acknowledge returns. ``TABLE_BUSY`` is the pending flag or the handshake's busy. Of the two resets only ``rst_ring_n`` clears the pending flag, which gives these outcomes:

- A write that passes node 4 while ``rst_dsp_n`` is asserted, or at the first or second ``clk_ring`` edge after it rises, waits with ``TABLE_BUSY`` at 1. Its request rises at the third edge, once the ``clk_ring`` end of the handshake is released, and the word lands.
- A write that ``rst_dsp_n`` cuts off in flight is requested again after the release. If it had already landed, the same word is written a second time.
- ``rst_ring_n`` drops a write whose request has not risen. One whose request has risen completes, but its pending flag is clear, so a ``rst_dsp_n`` asserted before its acknowledge returns drops it.

Size
----

The requirements estimate about 32,000 cells. Synthesis of this RTL at F = 4, the bottom of the filter's range, gives 50,924 logic cells, of which 6,900 are registers, without the ABC buffers and the tie cells, as sign-off counts them. The plan of this specification is that count. Release 1.1's RTL gave 50,764 and 6,880, and the continual overflow change and the repairs add the rest. The table splits the count of the RTL before the head copies (49,568 logic cells and 6,655 registers) by unit, from a synthesis that keeps the module boundaries, whose total is larger (53,222), because flat synthesis merges logic across them. The head copies, their write flags and the longer column descriptor add 1,196 logic cells and 225 registers to the bank controller and read sequencer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flops
     - Share
   * - P1 detector (multiplier, CORDIC, magnitude, sums and peak search)
     - 10,877
     - 957
     - 20%
   * - Time interpolator (eight 14 x 10 products)
     - 8,306
     - 357
     - 16%
   * - Frequency filter (eight 12 x 10 products and their sums)
     - 8,127
     - 303
     - 15%
   * - Channel statistics (three products and three 32-bit sums)
     - 6,725
     - 422
     - 13%
   * - Pilot extractor
     - 3,238
     - 232
     - 6%
   * - Tap network, with the planner
     - 3,017
     - 428
     - 6%
   * - Register ring, crossings and resets
     - 3,011
     - 744
     - 6%
   * - P2 delay line (40 estimates)
     - 2,472
     - 812
     - 5%
   * - Bank controller and read sequencer
     - 2,377
     - 594
     - 4%
   * - Continual queue (16 entries)
     - 1,938
     - 277
     - 4%
   * - Weight store (24 phases of F weights)
     - 1,650
     - 1,310
     - 3%
   * - Symbol control and estimate path
     - 1,484
     - 310
     - 3%

The multipliers of the P1 detector, the interpolator, the filter and the statistics make 64% of the logic, and they are what the estimate of the requirements left out. The clock trees, timing repair, tie cells and antenna diodes add about 14,000 cells after placement. Sign-off allows 1.5 times the 64,000 cells of the limits, buffers and ties aside.

Floorplan
---------

The outline is a 5:1 rectangle, fixed at RTL freeze from the measured area at the floorplan. After the tie cells and the scan flops are in, the floorplan of the frozen RTL holds 2,340,147 um2 of cells and macros (853,895 um2 of 54,048 cells and 1,486,252 um2 of macros). At 46% this needs a core of 5.087 mm2. With whole rows of 3.78 um, whole sites of 0.48 um and margins of 11.52 um in x and 11.34 um in y, the nearest 5:1 die is 5,121.60 by 1,024.38 um, around a core of 265 rows by 10,622 sites (5,098.56 by 1,001.70 um, 5.107 mm2). The floorplan then starts at 45.8%.

.. list-table::
   :header-rows: 1

   * - Macro
     - Row
     - West edge (um from the core's west edge)
     - Orientation
   * - ``u_p1_sample_ram``
     - north
     - 0
     - R0
   * - ``u_p1_product_ram``
     - south
     - 0
     - MX
   * - ``u_bank0``
     - north
     - 1,425.6
     - R0
   * - ``u_bank2``
     - south
     - 1,425.6
     - MX
   * - ``u_bank1``
     - north
     - 2,770.6
     - R0
   * - ``u_bank3``
     - south
     - 2,770.6
     - MX
   * - ``u_weight_table``
     - north
     - 3,614.6
     - R0

The banks stand in a 2 x 2 cluster around a center column 560 um wide (x from 2,210 to 2,771 um) that runs from the north edge to the south edge. The 1024 x 64 macro is 784.5 by 336.5 um, so two rows leave a channel of 1,001.7 - 2 x 336.5 = 329 um between them. The cluster and the table stand 75.6 um, one TopMetal1 strap pitch, east of the plan's places, so that the cluster stays near the middle of the longer outline and a strap still crosses the gap between ``u_bank1`` and the table. The center column holds the extractor at its north end under the FFT pins, then the bank controller, the interpolator, the tap network and the filter, with the weight flops on its east side and the estimate registers at its south end over the equalizer pins. The P1 detector fills the west end beside its SRAMs and its pins. The ring runs west to east along the channel.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - Macro area
     - 2 x 140,200 + 4 x 263,900 + 150,100
     - 1,486,000 um2
   * - Core at 46%
     - (1,486,252 + 853,895 um2 measured at the floorplan) / 0.46
     - 5.087 mm2
   * - Outline
     - 5:1 at that area, on whole rows and sites
     - 5,121.60 x 1,024.38 um die, 5,098.56 x 1,001.70 um core
   * - Longest bank bus
     - Manhattan distance from the farthest DOUT pin to the center register
     - about 1.2 mm
   * - Table bus
     - the same, from the weight table
     - about 2.1 mm, used only for reloads

The bank read from edge 1 to edge 2 holds 7.4 ns of SRAM access, 0.37 ns of derate and 0.27 ns of uncertainty in the 9.114 ns period, which leaves about 0.5 ns for the register's setup, the wire and the clock. The bank output registers therefore sit in the first rows at each bank's pins. Each bank's head copies sit in the two rows just outside its register band, each flop at the DOUT pin of its bit, so that the copy-or-bank choice and the lane select stay at the bank. The SRAM inputs need about 1.05 ns of hold at the slow corner, so the write and address paths carry delay cells, with over 5 ns of setup to spare.

Signals use Metal2 to Metal5, and TopMetal2 is left to the chip. The power grid has Metal1 followpins, horizontal Metal5 straps that also cross every SRAM's Metal4 supply pins, and vertical TopMetal1 straps, which are the block's supply pins. Static IR drop must stay within 3% of the supply on each rail under the sustained workload.

Limits of this specification
----------------------------

- Cubic interpolation is limited to the one-bank-a-group case, as listed under Interpolation mode.
- A flag pattern on ``fft_cp`` that would fill the continual queue while the filter waits for input loses continual pilots from ``est_kind``, never from ``est_cp_*``, and sets ``CP_LOST`` (Overflow).
- At F = 6, column 0 of each symbol takes 10 cycles from its copy read to its first estimate, beyond the 9 cycles of the requirements (Head copy). The design is built at F = 4, where every read meets them.
- After an apply that changes ``SYMBOL_WORDS`` without a P2, the first R columns of each data symbol are read from the banks and take 9 + R − c cycles to their first estimate, until the next P2 (Head copy).
- The banks are never cleared. After an apply that raises ``SYMBOL_WORDS`` without a P2, a tap can fall on a word that no symbol has written since power-up, and the estimates that use it then depend on the SRAM's contents (Taps).
- The head copy's timing argument assumes symbols of at least 853 carriers. With much shorter symbols the next symbol can start writing before a head column is read, which the RTL assertion on head words reports.
- The statistics of a data symbol act two data symbols later.
- A class change between symbols holds ``fft_ready`` low for the previous symbol's last L carriers and the reload, up to about 140 cycles.
- After a symbol of grid spacing 3 the output slips a cycle at the next symbol's start, which the hold at the carrier 0 after it gives back, so a stream of PP1 symbols takes Nc + 2 cycles a symbol (Estimate pipeline).
