include = ["signoff/csir_top.limits.toml", "signoff/csir_top.$variant.toml"]
name = "csir_top-$variant"
design = "designs/csir_top.$variant.json"
patience = 4.0

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/csir_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csir_top/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Ports that the specification's limits leave open: clock and reset drivers,
# and each interface in the other mode

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "apb_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "apb_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "report_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "request_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "precoder_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "metric_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ['apb_paddr[0]', 'apb_paddr[1]', 'apb_pwdata[6]', 'apb_pwdata[7]', 'apb_pwdata[8]', 'apb_pwdata[9]', 'apb_pwdata[10]', 'apb_pwdata[11]', 'apb_pwdata[12]', 'apb_pwdata[13]', 'apb_pwdata[14]', 'apb_pwdata[15]', 'apb_pwdata[16]', 'apb_pwdata[17]', 'apb_pwdata[18]', 'apb_pwdata[19]', 'apb_pwdata[20]', 'apb_pwdata[21]', 'apb_pwdata[22]', 'apb_pwdata[23]', 'apb_pwdata[24]', 'apb_pwdata[25]', 'apb_pwdata[26]', 'apb_pwdata[27]', 'apb_pwdata[28]', 'apb_pwdata[29]', 'apb_pwdata[30]', 'apb_pwdata[31]', 'request_tdata[5]', 'request_tdata[6]', 'request_tdata[7]', 'report_tdata[63]']
reason = "the interface specification ignores these bits: byte-address bits 1:0, write data above the registers' widest field (bits 5:0), request bits 7:5, and report bit 63, which no beat type uses"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches that layout puts into a scan chain where it passes from one clock leaf to the next; each is open while the clock is low and holds the old leaf's last value through the high phase, so that a late edge there can't race the new leaf in a shift; in functional mode scan_en is low and no flop reads them"

# Clock-domain crossings and asynchronous inputs

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.core_ready", "u_config_crossing.errors_ack", "u_config_crossing.errors_request", "u_config_crossing.replay_ack", "u_config_crossing.replay_request", "u_config_crossing.replay_want", "u_config_crossing.u_want_sync.q"]
reason = "request, acknowledge and ready bits of the configuration and error handshakes, and the APB side's view of the core's call for a replay on its way back, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_east_reset_sync.first_stage", "u_east_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released through a synchronizer at each end of the strip"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage", "u_apb_core_reset_sync.first_stage", "u_apb_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the APB reset pin, asserted asynchronously and released through a synchronizer in each clock domain; the core one resets the core side of the crossing's handshakes"

[[crossing]]
scheme = "other"
from = ["apb_rst_n", "core_rst_n"]
modes = ["func"]
reason = "the pins reach other registers only through each synchronizer's test-mode bypass (test_mode ? pin : second stage), which func mode holds off by case analysis; synthesis merged the bypass into the gates of each register's reset, where the search still follows it"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.replay_data"]
reason = "the replayed configuration, held stable from before its request is raised until the acknowledge returns; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.errors_held"]
reason = "the error count, held stable while its request crosses; the APB side loads it on the synchronized request"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "the chain inputs are read only while scan_en is high, which func mode holds low by case analysis"
