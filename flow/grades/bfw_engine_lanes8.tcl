# CONSTRAINTS
set grade_sdc constraints/grades/bfw_engine_lanes8.sdc

# SYNTHESIS
set synthesis_grade bfw_engine_lanes8

# PINS
set pin_table ""

# REPAIR
set setup_margin 15
set hold_margin 10

# ECO
set eco_setup_margin 0
set eco_hold_margin 8

# OUTLINE
# From make outline on the eight-lane netlist, fixed with the derivative's limits
set die_width 197.640
set die_height 131.760

# FLOORPLAN
# The energy store moves east so that the lanes get a middle of 85.6 um, and the east units keep their four-lane
# area (58.0 x 127.4 um here against 64.2 x 111.2 um).
set energy_share 0.709

# PINS
# The 1.125 GHz grade's pins, in their order on each edge, spread over this die's longer edges
set pin_table flow/pin_table.tcl
set pin_table_die {173.340 115.560}

# LANE BLOCKS
# Two rows of four lanes, one row for each sample chain, heads at the west. Each lane's 20 words stand in two
# tiers of ten columns, since one row of 20 columns (28 um) is wider than a lane's region (21.8 um), and its
# 67-bit chain register in one column west of them, so that a block is 15.4 x 19.2 um.
set lane_rows {{0 1 2 3} {4 5 6 7}}
set lane_tiers {
    {twiddle_i twiddle_q operand_i operand_q product_ii product_iq product_qi product_qq product_i product_q}
    {acc_i acc_q x_i[0] x_i[1] x_q[0] x_q[1] y_i y_q y_even_i y_even_q}
}
set lane_chain_word chain
set lane_column_gap 1
set lane_block_offset 0.5

# The energy unit's words, west to east, in one block beside the energy store
set energy_words {
    in_even_i in_even_q in_odd_i in_odd_q square_even_i square_even_q square_odd_i square_odd_q term_even term_odd
    write_data read_data
}

# PLACEMENT
set place_density 0.50

# APB UNIT
# The APB registers and the APB reset synchronizer stand under the APB pins. Left free, the wider die let them
# drift 46 um west towards the core's configuration copy, and the port buffers then drove long wires.
set unit_regions {apb_region {u_apb_regs.* u_apb_reset_sync.*} apb_*}
