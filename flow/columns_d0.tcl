# MACRO COLUMNS
# West to east: the side that the pins face, where the stack starts (north, or
# its top's distance below the core's top in um), and the macros from north to
# south. The lookup runs down channel A (levels 1 and 2), up channel B (levels
# 3 and 4), down channel C (levels 5 and 6) and up it again (levels 7 and 8),
# reaches level 9 at the top of column 7, and ends in channels D and E at the
# leaf banks and the set banks. Each level's address is handed on inside a
# channel or across back-to-back columns at their top or foot.
set columns {
  {east north {u_dp?*u_macro}}
  {west north {u_level1?*u_node_ram?u_macro u_level2?*u_node_ram?u_macro}}
  {east north {u_level1?*u_base_ram?u_macro u_level4?*u_base_ram?u_macro u_level3?*u_base_ram?u_macro u_level2?*u_base_ram?u_macro}}
  {west north {u_level4?*u_node_ram?u_macro u_level3?*u_node_ram?u_macro}}
  {east north {u_level5?*u_node_ram?u_macro u_level6?*u_node_ram?u_macro}}
  {west north {u_level8?*u_node_ram?u_macro u_level7?*u_node_ram?u_macro}}
  {east north {u_level9?*u_node_ram?u_macro u_set?*u_bank0?u_macro u_set?*u_bank1?u_macro}}
  {west north {u_leaf?*u_bank0?u_macro u_leaf?*u_bank1?u_macro u_leaf?*u_bank2?u_macro u_leaf?*u_bank3?u_macro}}
  {west north {u_leaf?*u_bank4?u_macro u_leaf?*u_bank5?u_macro u_leaf?*u_bank6?u_macro u_leaf?*u_bank7?u_macro}}
}

# Columns 2 and 3 stand back to back. Columns 4 and 5, and 6 and 7, do too,
# with a strip of rows for spare clusters in each seam. Channel E lies
# between the back of column 8 and the pins of column 9.
set column_gaps {A back B seam C seam D E}

# Channel C takes four 256x256 pin edges and D two more with the set banks.
# E holds the upper leaf banks' selects and the verdict registers.
set channel_weight {A 1.0 B 1.0 C 1.6 D 1.3 E 0.9}
