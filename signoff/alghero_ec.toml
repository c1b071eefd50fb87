include = ["signoff/alghero_ec.limits.toml", "signoff/alghero_ec.power.toml"]
design = "design.json"

# a scratch build is judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/alghero_ec.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clocks and resets come from the chip through the same buffers as the other ports
[[timing.port]]
name = ["clk_core", "clk_apb", "rst_core_n", "rst_apb_n"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# the tester's scan ports, at 40% of the period that clocks them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# In shift the functional ports keep their budgets, of which the scheduler's is the tightest.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["m_axi_arcache", "m_axi_arprot", "m_axi_arqos", "m_axi_awcache", "m_axi_awprot", "m_axi_awqos"]
reason = "The AXI attributes are fixed at normal non-cacheable bufferable, unprivileged secure access and no QoS."

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]"]
reason = "Every burst starts on a 16-byte beat."

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "Reads are at most 16 beats long and writes at most two."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are 32 bits wide at word addresses."

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "The bridge takes an access from PSEL in its setup phase and answers no earlier than the access phase, so PENABLE adds nothing."

[[allow]]
what = "unread_input"
names = ["desc_data[29]", "desc_data[30]"]
reason = "Descriptor bits 30 and 29 are ignored."

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_apb_bridge.request", "u_regfile.u_apb_bridge.acknowledge", "u_regfile.irq_level"]
reason = "The bridge's four-phase request and acknowledge and the registered interrupt level each enter a two-stage sync_bit. The core reset sets the request synchronizer and clears the acknowledge, so a request still high when the reset ends is not taken. After the reset the core performs no access until it has taken a token, a request that the APB side sends only after it has seen the reset, so a request raised before then is never performed and is answered with PSLVERR."

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_apb_bridge.access_*"]
reason = "The token mark, address, direction and write data load only where a token or an access starts while the APB side sees the core running, and are held from before the request rises until the acknowledge returns. The core reads them only in the cycle after its request synchronizer shows the request rising, which a request left high across a core reset never does."

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_apb_bridge.read_data_held"]
to = ["apb_prdata"]
reason = "Read data are held from the edge that raises the acknowledge, and PRDATA is enabled only after the acknowledge synchronizer."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "Each reset port is asserted asynchronously and released through its two-stage reset_sync."

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.released"]
to = ["u_regfile.u_apb_bridge.core_running_stage"]
modes = ["func"]
reason = "The synchronized core reset clears only the first stage of the APB side's core-running synchronizer. Its second stage is reset with the APB side, so the APB logic sees a core reset of any length at a clk_apb edge. Accesses during the reset end with PSLVERR, and no access starts after it until the core has acknowledged a token sent after the reset was seen."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, and the tester holds the resets steady while it shifts."

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched by placement"

# the kit's extra rules take over an hour on this die and a release leaves
# them out above 10,000 cells
[decks]
extra_rules = false

# the outline of the frozen netlist: core 2645.28 x 1890.00 um, die 2665.44 x 1912.68 um
[[goal]]
figure = "die_area_um2"
max = 5098134

# workload power of the base with register clock gating: 20% below the
# 197.5 mW of release 1.2; the estimate from measured duties reaches 153.0 mW
[[goal]]
figure = "power_mw"
max = 158
