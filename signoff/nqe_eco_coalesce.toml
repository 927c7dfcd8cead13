# ----------------------------------------------------------------------------
# nqe_eco_coalesce.toml : sign-off of the coalescing-time ECO
# ----------------------------------------------------------------------------

# The hand-off no longer uses this configuration: the change is in rtl/ since
# commit 64b6b64. It runs at commit 942f00e (release 1.3).

include = "signoff/nqe_eco_coalesce.limits.toml"

# make eco-copy applies eco/coalesce.patch to a copy of the design, bench,
# model and documents, and points the copy's design.json at that copy.
design  = "build/eco_coalesce/copy/design.json"

# ---- SRAM macros ------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- Layout files -----------------------------------------------------------

# make eco-synth writes the patched RTL's netlist with the flow's synthesis,
# and equivalence proves the ECO database against it. make eco-final writes
# the ECO database and its GDS.
[files]
synth = "build/eco_coalesce/flow/1_synth.v"
odb   = "build/eco_coalesce/flow/7_final.odb"
gds   = "build/eco_coalesce/flow/7_final.gds"

# ---- Frozen layout ----------------------------------------------------------

# The ECO starts from the base's final database. The cells named below
# are dead logic that the patch leaves without loads. Fill is removed and
# placed again, and the placement check does not count it.
[frozen]
start  = "build/flow/7_final.odb"
keep   = ["pins", "pin_order", "outline", "placement"]
except = ["_093897_", "_093896_", "_093883_", "place11271"]
reason = "_093883_, _093896_, _093897_ and place11271 drove only the coalescer's old write enable and are removed as dead logic"

# ---- ECO size ---------------------------------------------------------------

# Bounds set from the logic stage's dry run on release 1.2's database
# (48 cells added, 4 removed, 63 nets with changed pins), with room for
# timing repair buffers and for neighbours that the router moves. The dry
# run on the recovered base of release 1.4 (run R29) added the same 48 cells,
# removed the same 4 and left 94 nets to route, so the list and the bounds
# stand.
[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_removed"
max    = 10

[[goal]]
figure = "nets_rerouted"
max    = 120

# ---- Release 1.4 ------------------------------------------------------------

# The recovered block with the ECO: routed cell area at most 14,000 um2
# (release 1.3: 14,810.6 um2), and power at TT on the workload activity no
# higher than release 1.3's (77.033 mW, run R28).
[[goal]]
figure = "cell_area_um2"
max    = 14000

[[goal]]
figure = "power_mw"
max    = 77.03

# ---- Hand-off views ---------------------------------------------------------

# make eco-views writes these under build/eco_coalesce/flow/views from the
# ECO database. Another build of them is named by -D views_built=FOLDER.
[vars]
views_built = "build/eco_coalesce/flow/views"

[[rebuilt]]
committed = "eco/views/nqe.lef"
built     = "$views_built/nqe.lef"

[[rebuilt]]
committed = "eco/views/nqe_slow.lib"
built     = "$views_built/nqe_slow.lib"

[[rebuilt]]
committed = "eco/views/nqe_fast.lib"
built     = "$views_built/nqe_fast.lib"

[[rebuilt]]
committed = "eco/views/nqe_shift_slow.lib"
built     = "$views_built/nqe_shift_slow.lib"

[[rebuilt]]
committed = "eco/views/nqe_shift_fast.lib"
built     = "$views_built/nqe_shift_fast.lib"

[[rebuilt]]
committed = "eco/views/nqe.sdc"
built     = "$views_built/nqe.sdc"

[[rebuilt]]
committed = "eco/views/nqe_shift.sdc"
built     = "$views_built/nqe_shift.sdc"

# ---- Scan -------------------------------------------------------------------

# Equivalence holds scan_en at 0, as functional mode does. Shift mode leaves
# it free and times it.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after synthesis and are stitched by placement, so the RTL ties scan_out low and leaves scan_in unread"

# ---- Supply bumps -----------------------------------------------------------

# Staggered VDD and VSS bumps on a 50 um pitch (rows of each net in turn, 25 um
# apart, centred on the core), each fed at the points of its own net's M9
# straps under a 16 um pad. The flow's pdn stage writes these
# (3_pdn.sources.toml), and make signoff stops if they differ.
[power]
sources.VDD = [
    ["M9", 9.560, 8.780],
    ["M9", 63.560, 8.780],
    ["M9", 106.760, 8.780],
    ["M9", 117.560, 8.780],
    ["M9", 160.760, 8.780],
    ["M9", 214.760, 8.780],
    ["M9", 257.960, 8.780],
    ["M9", 268.760, 8.780],
    ["M9", 311.960, 8.780],
    ["M9", 9.560, 58.780],
    ["M9", 63.560, 58.780],
    ["M9", 106.760, 58.780],
    ["M9", 117.560, 58.780],
    ["M9", 160.760, 58.780],
    ["M9", 214.760, 58.780],
    ["M9", 257.960, 58.780],
    ["M9", 268.760, 58.780],
    ["M9", 311.960, 58.780],
    ["M9", 9.560, 108.780],
    ["M9", 63.560, 108.780],
    ["M9", 106.760, 108.780],
    ["M9", 117.560, 108.780],
    ["M9", 160.760, 108.780],
    ["M9", 214.760, 108.780],
    ["M9", 257.960, 108.780],
    ["M9", 268.760, 108.780],
    ["M9", 311.960, 108.780],
]
sources.VSS = [
    ["M9", 36.560, 33.780],
    ["M9", 79.760, 33.780],
    ["M9", 90.560, 33.780],
    ["M9", 133.760, 33.780],
    ["M9", 144.560, 33.780],
    ["M9", 187.760, 33.780],
    ["M9", 230.960, 33.780],
    ["M9", 241.760, 33.780],
    ["M9", 284.960, 33.780],
    ["M9", 338.960, 33.780],
    ["M9", 36.560, 83.780],
    ["M9", 79.760, 83.780],
    ["M9", 90.560, 83.780],
    ["M9", 133.760, 83.780],
    ["M9", 144.560, 83.780],
    ["M9", 187.760, 83.780],
    ["M9", 230.960, 83.780],
    ["M9", 241.760, 83.780],
    ["M9", 284.960, 83.780],
    ["M9", 338.960, 83.780],
    ["M9", 36.560, 133.780],
    ["M9", 79.760, 133.780],
    ["M9", 90.560, 133.780],
    ["M9", 133.760, 133.780],
    ["M9", 144.560, 133.780],
    ["M9", 187.760, 133.780],
    ["M9", 230.960, 133.780],
    ["M9", 241.760, 133.780],
    ["M9", 284.960, 133.780],
    ["M9", 338.960, 133.780],
]

[[allow]]
what   = "constant_output"
names  = [
    "hrq_addr[0]", "hrq_addr[1]", "hrq_addr[2]", "hrq_addr[3]", "hwr_addr[0]", "hwr_addr[1]",
    "hwr_addr[2]", "hwr_addr[3]", "hwr_data[76]", "hwr_data[77]", "hwr_data[78]", "hwr_data[79]",
    "hwr_data[88]", "hwr_data[89]", "hwr_data[90]", "hwr_data[91]", "hwr_data[92]", "hwr_data[93]",
    "hwr_data[94]", "hwr_data[95]", "hwr_data[204]", "hwr_data[205]", "hwr_data[206]", "hwr_data[207]",
    "hwr_data[216]", "hwr_data[217]", "hwr_data[218]", "hwr_data[219]", "hwr_data[220]", "hwr_data[221]",
    "hwr_data[222]", "hwr_data[223]",
]
reason = "SQ entries are read on 64-byte and completion entries written on 16-byte boundaries, so the low address bits are 0; in the completion entry the SQ head (12 bits) and the SQ identifier (8 bits) fill 16-bit fields, so their top bits are 0 in both lanes"

[[allow]]
what   = "unread_input"
names  = [
    "frx_data[0]", "frx_data[1]", "frx_data[2]", "frx_data[3]", "frx_data[4]", "frx_data[5]",
    "frx_data[6]", "frx_data[7]", "frx_data[8]", "frx_data[9]", "frx_data[10]", "frx_data[11]",
    "frx_data[12]", "frx_data[13]", "frx_data[14]", "frx_data[15]", "frx_data[16]", "frx_data[17]",
    "frx_data[18]", "frx_data[19]", "frx_data[20]", "frx_data[21]", "frx_data[22]", "frx_data[23]",
    "frx_data[24]", "frx_data[25]", "frx_data[26]", "frx_data[27]", "frx_data[28]", "frx_data[29]",
    "frx_data[30]", "frx_data[31]", "frx_data[32]", "frx_data[33]", "frx_data[34]", "frx_data[35]",
    "frx_data[36]", "frx_data[37]", "frx_data[38]", "frx_data[39]", "frx_data[40]", "frx_data[41]",
    "frx_data[42]", "frx_data[43]", "frx_data[44]", "frx_data[45]", "frx_data[46]", "frx_data[47]",
    "frx_data[48]", "frx_data[49]", "frx_data[50]", "frx_data[51]", "frx_data[52]", "frx_data[53]",
    "frx_data[54]", "frx_data[55]", "frx_data[56]", "frx_data[57]", "frx_data[58]", "frx_data[59]",
    "frx_data[60]", "frx_data[61]", "frx_data[62]", "frx_data[63]", "frx_data[64]", "frx_data[65]",
    "frx_data[66]", "frx_data[67]", "frx_data[68]", "frx_data[69]", "frx_data[70]", "frx_data[71]",
    "frx_data[72]", "frx_data[73]", "frx_data[74]", "frx_data[75]", "frx_data[76]", "frx_data[77]",
    "frx_data[78]", "frx_data[79]", "frx_data[80]", "frx_data[81]", "frx_data[82]", "frx_data[83]",
    "frx_data[84]", "frx_data[85]", "frx_data[86]", "frx_data[87]", "frx_data[88]", "frx_data[89]",
    "frx_data[90]", "frx_data[91]", "frx_data[92]", "frx_data[93]", "frx_data[94]", "frx_data[95]",
    "frx_data[96]", "frx_data[97]", "frx_data[98]", "frx_data[99]", "frx_data[100]", "frx_data[101]",
    "frx_data[102]", "frx_data[103]", "frx_data[104]", "frx_data[105]", "frx_data[106]", "frx_data[107]",
    "frx_data[108]", "frx_data[109]", "frx_data[110]", "frx_data[111]", "frx_data[112]", "frx_data[113]",
    "frx_data[114]", "frx_data[115]", "frx_data[116]", "frx_data[117]", "frx_data[118]", "frx_data[119]",
    "frx_data[120]", "frx_data[121]", "frx_data[122]", "frx_data[123]", "frx_data[124]", "frx_data[125]",
    "frx_data[126]", "frx_data[127]", "frx_data[192]", "frx_data[193]", "frx_data[194]", "frx_data[195]",
    "frx_data[196]", "frx_data[197]", "frx_data[198]", "frx_data[199]", "frx_data[200]", "frx_data[201]",
    "frx_data[202]", "frx_data[203]", "frx_data[204]", "frx_data[205]", "frx_data[206]", "frx_data[207]",
    "frx_data[208]", "frx_data[209]", "frx_data[210]", "frx_data[211]", "frx_data[212]", "frx_data[213]",
    "frx_data[214]", "frx_data[215]", "frx_data[216]", "frx_data[217]", "frx_data[218]", "frx_data[219]",
    "frx_data[220]", "frx_data[221]", "frx_data[222]", "frx_data[223]", "frx_data[224]", "frx_data[225]",
    "frx_data[226]", "frx_data[227]", "frx_data[228]", "frx_data[229]", "frx_data[230]", "frx_data[231]",
    "frx_data[232]", "frx_data[233]", "frx_data[234]", "frx_data[235]", "frx_data[236]", "frx_data[237]",
    "frx_data[238]", "frx_data[239]", "frx_data[240]", "hrd_last",
]
reason = "of a response IU only DW0, DW1 and the status above the phase bit are read, and the fetcher counts each tag's beats, so hrd_last carries nothing it needs"
