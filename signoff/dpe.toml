#===============================================================================
# dpe.toml: sign-off configuration of the dpe block
#===============================================================================

include = ["signoff/dpe.limits.toml", "signoff/dpe.power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dpe/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dpe/eco/6_final.odb"
gds   = "build/flow/results/asap7/dpe/eco/6_final.gds"

#-------------------------------------------------------------------------------
# Modes
#-------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dpe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpe.sdc"]

#-------------------------------------------------------------------------------
# Macros
#-------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

#-------------------------------------------------------------------------------
# Timing ECO on the routed database
#-------------------------------------------------------------------------------
# Buffers, sizes and threshold voltages only; cells that the ECO leaves alone
# keep their places. The start is the routed database ahead of the final
# stage, because an ECO that finds nothing to do leaves the final database as
# it is, and sign-off refuses a start equal to the layout it judges.
[frozen]
start = "build/flow/results/asap7/dpe/base/5_route.odb"
keep  = ["logic", "placement", "pins", "outline"]

#-------------------------------------------------------------------------------
# Scan, inserted after synthesis
#-------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

#-------------------------------------------------------------------------------
# Clock-domain crossings
#-------------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb.ready_q", "u_ahb.error_q"]
modes  = ["func"]
reason = "the AHB response registers take hresetn as a synchronous reset, because AHB-Lite releases it synchronously to hclk and a transfer on the first edge after the release must be answered; its assertion also holds hreadyout high and hresp low at once"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "asynchronous assertion into a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and both resets are held inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req", "u_regs.ack", "core_reset_level"]
reason = "request and acknowledge of the four-phase register handshake, and the core reset level seen by the AHB slave"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.req_addr", "u_ahb.req_write", "u_ahb.req_wdata"]
reason = "loaded only at the edge where the request rises, by a load enable made of registers alone, and held until the next launch, which waits for the request and the synchronized acknowledge to be low and, for a write, comes no earlier than the edge after the one that takes hwdata into wdata_stage; read by the core at the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "held by the core while the acknowledge is high, read by the AHB slave after the synchronized acknowledge rises"

#-------------------------------------------------------------------------------
# Structure
#-------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["pt_data[56]", "pt_data[57]", "pt_data[58]", "pt_data[59]", "pt_data[60]", "pt_data[61]", "pt_data[62]", "pt_data[63]"]
reason = "bits 63 to 56 of the point word are reserved and zero"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, and IDLE and BUSY alike, so only htrans[1] decides"
