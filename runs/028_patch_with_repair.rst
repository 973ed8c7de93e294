Run 028: the patch with its repair
==================================

The working checkout at commit ``98ee1d6`` ran ``make final buses`` with 8 threads on release 1.1's build of run 026. The register diff and the patch's cells are those of run 027. The patch stage now buffers the patch's loads on each released net at its driver (128 nets), puts a buffer of the patch at the data pin of each changed released register, and repairs with every released cell and net dont_touch::

   Legalized 1232 new cells, the patch's farthest 124.7 um from its spot
   Buffered the patch's loads on 128 released nets
   patch repair slow  setup WNS  -0.538 ns  TNS   -16.835 ns  hold WNS   0.186 ns  TNS     0.000 ns
   patch repair fast  setup WNS   2.766 ns  TNS     0.000 ns  hold WNS  -0.029 ns  TNS    -0.096 ns

These figures use placement parasitics for every net, the released ones included, so released paths read differently from their routed timing (``scan_en`` to a weight flop reads -0.262 ns, with 1.185 ns on the routed release 1.1). The worst patch path, ``fft_valid`` to ``fft_ready``, went from -3.634 to -0.538 ns. Its first stage is release 1.1's ``sg13g2_buf_1`` input buffer of ``fft_valid``, which drives 0.159 pF with a 1.0 ns edge and is held.

Sign-off's ``frozen`` check on the routed patch passed again, with the same 17 removed cells, which ``make`` also found in the frozen settings that it generates::

   PASS  frozen       7 of 7 items passed, 141 s
   cells_added 1452, cells_removed 17, cells_resized 0, cells_moved 0, nets_rerouted 1148

The ECO stage read the extracted patch. Setup misses by 0.581 ns at one endpoint, ``fft_ready``; hold is release 1.1's::

   before     slow  setup WNS  -0.581 ns  TNS    -0.581 ns  hold WNS   0.137 ns  TNS     0.000 ns
   before     fast  setup WNS   3.004 ns  TNS     0.000 ns  hold WNS   0.057 ns  TNS     0.000 ns

The path now has short stages, but many of them (``wire*`` are the repair's repeaters)::

   5    0.147    0.928    0.737    8.216 ^ input21009/X (sg13g2_buf_1)
   1    0.063    0.099    0.391    8.607 ^ patch_source_8925100/X (sg13g2_buf_8)
   ...
   1    0.026    0.088    0.233    9.866 v wire25173/X (sg13g2_buf_2)
   1    0.028    0.042    0.155   10.021 v wire25172/X (sg13g2_buf_8)
   1    0.050    0.039    0.125   10.147 v wire25171/X (sg13g2_buf_16)
   1    0.009    0.028    0.121   10.267 v wire25170/X (sg13g2_buf_16)
   ...
   1    0.004    0.045    0.218   12.650 ^ patch_sink_1/X (sg13g2_buf_2)
                                   -0.581   slack (VIOLATED)

Three causes stand out. The patch's cells stand at the mean of the pins that they connect, and the cone of ``fft_ready`` reads registers of the tap network far east of the ``fft_*`` pins, so its gates spread along about 1.5 mm and the repair had to put repeaters between them (about 1.2 ns on this path). The held input buffer of ``fft_valid`` (0.74 ns) and the patch's own source buffer behind it (0.39 ns) cost 1.1 ns, where release 1.1's cone hung on the input buffer directly. The buffer at the register's pin adds 0.22 ns. The next round places the cone by timing (near the ``fft_*`` pins and the register, with only the far registers' nets long), lets the repair size the released input buffers of the patch's port nets instead of adding a buffer behind them, and drops the buffer at the register's pin.
