Run 031: a new run of the flow on the continual overflow RTL
============================================================

Before the RTL repairs were merged, the flow of release 1.1 (routing from the clock tree stage again, commit ``f583c86``'s Makefile) built the RTL of commit ``135a8f5`` from synthesis to the final views with 8 threads, to see how a changed netlist places and closes with an unchanged floorplan. It took about 65 minutes to the final database.

The placement came out differently from release 1.1's, as the open item on placement sensitivity expects. The channel held 1,192 tiles over 90% at global route, against 523 in run 019, with no overflow. Setup at the slow corner went from -0.250 ns after the tree to -0.503 ns after the repair at global route, -0.414 ns after detailed routing and -0.782 ns on the extracted routing::

   cts        slow  setup WNS  -0.250 ns  TNS    -1.727 ns  hold WNS   0.096 ns
   grt repair slow  setup WNS  -0.503 ns  TNS    -4.645 ns  hold WNS   0.090 ns
   route      slow  setup WNS  -0.414 ns  TNS    -4.325 ns  hold WNS   0.077 ns
   before     slow  setup WNS  -0.782 ns  TNS   -36.842 ns  hold WNS   0.103 ns   (ECO stage, extracted)

The ECO stage sized 73 cells and buffered six slow stages, and the final database read -0.190 ns in an OpenROAD session with the final slow SPEF. Every failing path ran from ``u_estimate.carrier_first`` through the pilot extractor's gain select into its multiplier (``product_re_1``, ``product_im_1``). On each, one ``sg13g2_nand3_1`` of the select drove a wire of about 700 um to a placement buffer (0.098 to 0.147 pF, edges of 1.3 to 2.0 ns), because the global placer had set the select 530 um east of the multiplier and the placement repair had buffered the wire only at its far end::

   _175111_/Y (sg13g2_nand3_1)    0.098 pF   1.345 ns edge   1.120 ns
   place19980/X (sg13g2_buf_4)                               0.453 ns
   ...
   product_im_1[20]/D                                        -0.190 ns slack

A repair at placement with ``-max_wire_length 400`` was then tried on the repaired RTL, in a flow change that was not kept. It read -0.235 ns after placement against -0.534 ns without it, but its 4,187 buffers reached the scan data pins, and the clock tree stage stopped on six unconstrained ``SCD`` endpoints. It was not pursued, because the repaired RTL's own placement closed without it (run 032).

This run decided nothing about the release. It showed that the floorplan places a changed netlist differently, and that the pilot extractor's gain select is the path that suffers when the placer spreads the extractor.
