# MACRO COLUMNS
# West to east: the side that the pins face, where the stack starts (north, or
# its top's distance below the core's top in um), and the macros from north to
# south. Two patterns in braces stand side by side with their pins outwards.
# The lookup runs down channel A (levels 1 and 2), up channel B (levels 3 and
# 4), down channel C (levels 5 to 7) and up again (levels 8 and 9), so each
# level's address is handed on over a few micrometres. Each 32-bit base word
# stands in column 3 at the height of its level's 128-bit word.
set columns {
  {east north {u_dp?*u_macro}}
  {west north {u_level1?*u_node_ram?u_macro u_level2?*u_node_ram?u_macro}}
  {east north {u_level1?*u_base_ram?u_macro u_level4?*u_base_ram?u_macro u_level3?*u_base_ram?u_macro u_level2?*u_base_ram?u_macro}}
  {west north {u_level4?*u_node_ram?u_macro u_level3?*u_node_ram?u_macro}}
  {east north {u_level5?*u_node_ram?u_macro u_level6?*u_node_ram?u_macro u_level7?*u_node_ram?u_macro}}
  {west 17.28 {{u_leaf?*u_bank0?u_macro u_leaf?*u_bank1?u_macro} u_level9?*u_node_ram?u_macro u_level8?*u_node_ram?u_macro}}
  {west north {u_leaf?*u_bank2?u_macro u_leaf?*u_bank3?u_macro u_set?*u_bank0?u_macro u_set?*u_bank1?u_macro}}
}

# Columns 2 and 3 stand back to back; columns 4 and 5 too, with a strip of
# rows for spare clusters, because their seam is 58 um wide.
set column_gaps {A back B seam C D}

# Column 6 starts 17.28 um below the core's top, so that its 64x256 macros
# stand 12.96 um below column 5's, and the pin bands across channel C (read
# data 0 to 12.3 um, write data 19.5 to 31.8 um above each macro's foot)
# overlap by 5.7 um a pair instead of facing each other whole.
# Channel C takes five 64x256 pin edges and the control logic at its south
# end, so it gets the largest share. Channel D holds only the leaf and set
# selects and the verdict registers.
set channel_weight {A 1.0 B 0.9 C 2.0 D 0.8}
