include = "signoff/patna_sfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/patna_sfe.v"
def = "build/flow/16_eco.def"
gds = "build/flow/patna_sfe.gds"

[power]
sources.VDD = [
    ["M9", 7.520, 7.520],
    ["M9", 7.520, 29.120],
    ["M9", 7.520, 50.720],
    ["M9", 7.520, 72.320],
    ["M9", 7.520, 93.920],
    ["M9", 29.120, 7.520],
    ["M9", 29.120, 29.120],
    ["M9", 29.120, 50.720],
    ["M9", 29.120, 72.320],
    ["M9", 29.120, 93.920],
    ["M9", 50.720, 7.520],
    ["M9", 50.720, 29.120],
    ["M9", 50.720, 50.720],
    ["M9", 50.720, 72.320],
    ["M9", 50.720, 93.920],
    ["M9", 72.320, 7.520],
    ["M9", 72.320, 29.120],
    ["M9", 72.320, 50.720],
    ["M9", 72.320, 72.320],
    ["M9", 72.320, 93.920],
    ["M9", 93.920, 7.520],
    ["M9", 93.920, 29.120],
    ["M9", 93.920, 50.720],
    ["M9", 93.920, 72.320],
    ["M9", 93.920, 93.920],
    ["M9", 115.520, 7.520],
    ["M9", 115.520, 29.120],
    ["M9", 115.520, 50.720],
    ["M9", 115.520, 72.320],
    ["M9", 115.520, 93.920],
    ["M9", 137.120, 7.520],
    ["M9", 137.120, 29.120],
    ["M9", 137.120, 50.720],
    ["M9", 137.120, 72.320],
    ["M9", 137.120, 93.920],
    ["M9", 158.720, 7.520],
    ["M9", 158.720, 29.120],
    ["M9", 158.720, 50.720],
    ["M9", 158.720, 72.320],
    ["M9", 158.720, 93.920],
    ["M9", 180.320, 7.520],
    ["M9", 180.320, 29.120],
    ["M9", 180.320, 50.720],
    ["M9", 180.320, 72.320],
    ["M9", 180.320, 93.920],
    ["M9", 201.920, 7.520],
    ["M9", 201.920, 29.120],
    ["M9", 201.920, 50.720],
    ["M9", 201.920, 72.320],
    ["M9", 201.920, 93.920],
]
sources.VSS = [
    ["M9", 4.320, 4.320],
    ["M9", 4.320, 25.920],
    ["M9", 4.320, 47.520],
    ["M9", 4.320, 69.120],
    ["M9", 4.320, 90.720],
    ["M9", 25.920, 4.320],
    ["M9", 25.920, 25.920],
    ["M9", 25.920, 47.520],
    ["M9", 25.920, 69.120],
    ["M9", 25.920, 90.720],
    ["M9", 47.520, 4.320],
    ["M9", 47.520, 25.920],
    ["M9", 47.520, 47.520],
    ["M9", 47.520, 69.120],
    ["M9", 47.520, 90.720],
    ["M9", 69.120, 4.320],
    ["M9", 69.120, 25.920],
    ["M9", 69.120, 47.520],
    ["M9", 69.120, 69.120],
    ["M9", 69.120, 90.720],
    ["M9", 90.720, 4.320],
    ["M9", 90.720, 25.920],
    ["M9", 90.720, 47.520],
    ["M9", 90.720, 69.120],
    ["M9", 90.720, 90.720],
    ["M9", 112.320, 4.320],
    ["M9", 112.320, 25.920],
    ["M9", 112.320, 47.520],
    ["M9", 112.320, 69.120],
    ["M9", 112.320, 90.720],
    ["M9", 133.920, 4.320],
    ["M9", 133.920, 25.920],
    ["M9", 133.920, 47.520],
    ["M9", 133.920, 69.120],
    ["M9", 133.920, 90.720],
    ["M9", 155.520, 4.320],
    ["M9", 155.520, 25.920],
    ["M9", 155.520, 47.520],
    ["M9", 155.520, 69.120],
    ["M9", 155.520, 90.720],
    ["M9", 177.120, 4.320],
    ["M9", 177.120, 25.920],
    ["M9", 177.120, 47.520],
    ["M9", 177.120, 69.120],
    ["M9", 177.120, 90.720],
    ["M9", 198.720, 4.320],
    ["M9", 198.720, 25.920],
    ["M9", 198.720, 47.520],
    ["M9", 198.720, 69.120],
    ["M9", 198.720, 90.720],
    ["M9", 220.320, 4.320],
    ["M9", 220.320, 25.920],
    ["M9", 220.320, 47.520],
    ["M9", 220.320, 69.120],
    ["M9", 220.320, 90.720],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by a two-flop chain in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_regs.busy", "u_resets.run_active"]
reason = "four-phase APB handshake and the core-active flag, each a single flop into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_wdata"]
reason = "held by the APB side while its request is high and taken by the core side only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
reason = "written before acknowledge rises and held until the request falls, taken by the APB side after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB write data bits that no register field takes: THRESHOLD uses 11:0 and 27:16, GRANT 5:0 and 29:16, AVERAGE and USER_SELECT fewer"
