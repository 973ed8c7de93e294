Run 032: release 1.2 laid out from the repaired RTL
===================================================

.. image:: 032_final_layout.png

The RTL of commit ``f9f06bd`` (the continual overflow change and the five repairs of run 030) went through the flow of release 1.1, routing from the clock tree stage again (commit ``f583c86``), from synthesis to the final views with 8 threads. The floorplan, pins, macro places and power grid come from the same scripts and are those of release 1.1. ``make signoff`` then ran on the final database (``032_signoff.txt``).

Flow
----

Synthesis to the final views took about 63 minutes, beside another run of the flow. The placement resembles release 1.1's (picture above, coloured as in the README), and the channel is less crowded than in run 019, with 399 tiles over 90% at global route against 523 (``032_congestion_center.txt``) and no overflow::

   cts        slow  setup WNS   0.040 ns  TNS     0.000 ns  hold WNS   0.111 ns
   grt        slow  setup WNS  -0.617 ns  TNS   -52.932 ns  hold WNS  -0.532 ns
   grt repair slow  setup WNS  -0.058 ns  TNS    -0.210 ns  hold WNS   0.077 ns
   route      slow  setup WNS  -0.014 ns  TNS    -0.024 ns  hold WNS   0.074 ns
   before     slow  setup WNS  -0.420 ns  TNS    -1.415 ns  hold WNS   0.115 ns   (ECO stage, extracted)

The ECO stage sized 33 cells, buffered the weight table's ``A_DOUT[30]`` and three slow stages (among them an ``sg13g2_xnor2_1`` with a 2.27 ns edge on the worst path), and repaired hold. It also found two ``sg13g2_nor2_2`` cells, ``_181349_`` and ``_181364_``, near their capacitance limit, each driving about 1 mm of wire to a placement buffer, and left them, because the kit has no larger NOR2. The antenna stage placed 20 diodes, and the router and the kit's antenna check ended with 0 violations.

Sign-off
--------

``signoff run signoff/t2_estimator.toml --release`` passed 29 checks and failed one::

   PASS  slack        39 of 39 items passed
   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _181364_/Y 308.2 fF (at most 300), _181349_/Y 303.7 fF (at most 300)
   SIGNOFF FAIL t2_estimator (not signed off): 29 passed; failed: electrical

Setup is met by +0.029 ns at the slow corner, on ``fft_carrier[0]`` to the weight store's ``read_count[3]``, and hold by +0.085 ns at the fast corner, on the P1 detector's ``sample_newer[4]`` to ``multiplier_a_re[4]``. Release 1.1 had +0.104 and +0.057 ns. The figures were recorded in ``runs/signoff.csv`` by a ``--record`` run of eight checks on the same database before ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 (release 1.1)
     - Run 032
   * - Setup WNS, slow
     - +0.104 ns
     - +0.029 ns
   * - Hold WNS
     - +0.057 ns
     - +0.085 ns
   * - Logic cells and registers (sign-off's count)
     - 50,764 and 6,880
     - 50,924 and 6,900
   * - Placed cells
     - 67,586
     - 67,893
   * - Cell area, utilization
     - 1,077,410 um2, 50.2%
     - 1,082,132 um2, 50.3%
   * - Wire length
     - 3,596,050 um
     - 3,619,423 um
   * - Power, workload
     - 58.59 mW
     - 58.66 mW
   * - IR drop
     - 0.14% on VDD
     - 0.094% on VDD, 0.127% on VSS
   * - Channel tiles over 90% at global route
     - 523 (run 019)
     - 399
   * - Electrical
     - pass
     - 2 pins over the capacitance limit

The fix followed in the ECO stage (commit ``6e3aa21``): a driver near its slew or capacitance limit that has no larger size now gets an ``sg13g2_buf_4`` at its pin after the setup repair, like the slow stages, so the buffer takes over the wire. Run 033 takes the ECO stage again from this run's routed database.

The project's own scripts passed on this database: the scan shift simulation (eight chains, seven of 908 flops and one of 544), the four-state reset simulation, the latency check (9 cycles for every bank read with a plan and every head column), the floorplan check, the port-register clock arrival at both corners and the stricter antenna deck (no gate above a ratio of 220). The abstract read-back and the timing-model correlation were not run on it, because the ECO stage had changed before ``make views`` was reached, and the run was stopped there.
