# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/qam_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/qam_tile_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# OUTLINE
# Frozen at RTL freeze. Four tiles in a row with 12 um channels, a logic column beside each row's ends,
# and a band between the rows that holds two rows of SRAMs with logic channels above, between and below
# them. The floorplan checks that these fill the frozen die exactly.
export DIE_WIDTH       = 421.74
export DIE_HEIGHT      = 349.65
export CORE_MARGIN     = 1.08
export TILE_CHANNEL    = 12
export SIDE_COLUMN     = 26
export PORT_CHANNEL    = 24
export MIDDLE_CHANNEL  = 40
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/top_size.tcl

# SRAM ROWS
# Pairs stand upright and face each other across a logic channel, the left one mirrored (MY) so that its
# pin edge, which is the left edge in R0, faces the channel. Rows run west to east with the data flow.
# Buffers A (banks 2 and 3) and B (banks 4 and 5) stand one above the other at the west end of the
# pyramid group, so the summer's L1 and L2 builds reach all four from the middle channel between them.
# Each row lists the logic channel of its pairs from west to east. The summer and the window fetch reach
# all four SRAMs of buffers A and B through their channels, so those get the most room, and the register
# files, with a fifth of the pins, the least.
export PAIR_ORIENTS   = MY R0
export NORTH_CHANNELS = 44 30 16 30
export SOUTH_CHANNELS = 44 16 30 30
export PAIR_GAP       = 6
export BAND_START     = 50
export NORTH_SRAMS    = u_pyramid_banks.g_bank[2].* u_pyramid_banks.g_bank[3].* \
                        u_pyramid_banks.g_bank[0].* u_pyramid_banks.g_bank[1].* \
                        u_frame_buffer.g_file[0].* u_frame_buffer.g_file[1].* \
                        u_accumulator_banks.g_buffer[0].g_bank[0].* u_accumulator_banks.g_buffer[0].g_bank[1].*
export SOUTH_SRAMS    = u_pyramid_banks.g_bank[4].* u_pyramid_banks.g_bank[5].* \
                        u_frame_buffer.g_file[2].* u_frame_buffer.g_file[3].* \
                        u_accumulator_banks.g_buffer[0].g_bank[2].* u_accumulator_banks.g_buffer[1].g_bank[0].* \
                        u_accumulator_banks.g_buffer[1].g_bank[1].* u_accumulator_banks.g_buffer[1].g_bank[2].*
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/top_macros.tcl

# KEEP-OUTS
export MACRO_HALO          = 3
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)

# LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PINS
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/top_pins.tcl
export PIN_POSITIONS = $(FLOW_DIR)/qam_top/pins.tcl

# POWER GRID
export BUMP_PITCH = 50
export PDN_TCL = $(FLOW_DIR)/top_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
