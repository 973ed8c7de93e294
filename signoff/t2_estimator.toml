include = ["signoff/t2_estimator.limits.toml"]
design = "design.json"

[files]
synth = "build/t2_estimator/synth/1_synth.v"
odb = "build/t2_estimator/final/6_final.odb"
gds = "build/t2_estimator/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after global placement"

# Crossings between clk_ring and clk_dsp
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.*.u_handshake.request", "u_ring.*.u_handshake.acknowledge"]
reason = "four-phase handshake of the apply, table and status crossings"

[[crossing]]
scheme = "qualified"
from = ["u_ring.*.u_handshake.held_data"]
reason = "held word, loaded on the far side only while the synchronized request is seen"

# Resets, asserted at once and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset pin reaches only its reset synchronizers' first and second stages"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_ring_n"]
modes = ["shift"]
reason = "in scan the reset pins bypass the synchronizers and drive the registers' resets directly, held inactive while the chains shift"

# Registers that synthesis moved or removed
[[retimed]]
registers = ["u_p1.u_cordic.iteration"]
reason = "Yosys folds the iteration counter into the arctangent table and registers the table's output (u_p1.u_cordic.arctangent) in its place"
