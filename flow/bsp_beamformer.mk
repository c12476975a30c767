export DESIGN_NAME = bsp_beamformer
export PLATFORM    = ihp-sg13g2

# floorplan: the frozen outline, and the utilization that the netlist must come within a point of
export CORE_WIDTH        = 1338.24
export CORE_HEIGHT       = 669.06
export CORE_UTILIZATION  = 52
export CORE_MARGIN_X     = 15.36
export CORE_MARGIN_Y     = 7.56
export MACRO_PLACE_HALO  = 20 20
# read registers at the memories' output pins, two memories of 32 bits
export READ_REGISTERS    = 64
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_V       = Metal2
export MAKE_TRACKS       = flow/make_tracks.tcl

# north pins from west to east, by group
export NORTH_PIN_GROUPS = samples:clk,rst_n,smp_*,wgt_swap configuration:part_id*,cfg_*,steer_*,wgt_ready beams:beam_* powers:pwr_* test:scan_en,test_mode,scan_in*,scan_out*

# power grid
export PDN_TCL = flow/pdn.tcl

# scan
export SCAN_CHAINS = 4

# global placement
export PLACE_DENSITY            = 0.60
# Timing-driven placement is on: with the scan swap and stitch in odb it runs clean on this kit.
export GPL_TIMING_DRIVEN        = 1
# Timing-driven placement weights nets but keeps none of its own buffers: with clock gating they were
# 1,771 cells (12,937 um2) on a partition that met setup by 0.5 ns, and the tree stage repairs what it needs.
export GPL_KEEP_RESIZE          = 0

# tied pins within this many um share a tie cell, up to the fanout limit
export TIE_SHARE_RADIUS         = 100
export TIE_SHARE_LOADS          = 8

# spare cells (specification, Spare cells): gates within the reach of every logic cell in x and in y,
# a flop and a clock gate within twice that, and at most this many spare inputs on one tie cell
export SPARE_REACH      = 100
export SPARE_CELLS      = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand4_1 sg13g2_nor2_1 sg13g2_or2_1 \
	sg13g2_xor2_1 sg13g2_buf_4
export SPARE_WIDE_REACH = 300
export SPARE_WIDE_CELLS = sg13g2_and2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1 sg13g2_slgcp_1
export SPARE_TIE_LOADS  = 8
export GPL_ROUTABILITY_DRIVEN   = 1
