# MACRO COLUMNS
# West to east: the side that the pins face, where the stack starts (north, or
# its top's distance below the core's top in um), and the macros from north to
# south. Two patterns in braces stand side by side with their pins outwards.
# Patterns accept any hierarchy separator and any generate block on the way.
set columns {
  {east north {u_dp?*u_macro}}
  {west north {u_level1?*u_node_ram?u_macro u_level1?*u_base_ram?u_macro}}
  {east north {u_level2?*u_node_ram?u_macro u_level2?*u_base_ram?u_macro}}
  {west north {u_level3?*u_node_ram?u_macro u_level3?*u_base_ram?u_macro}}
  {east north {u_level4?*u_node_ram?u_macro u_level4?*u_base_ram?u_macro}}
  {west north {u_level5?*u_node_ram?u_macro u_level6?*u_node_ram?u_macro u_level7?*u_node_ram?u_macro}}
  {east north {u_level8?*u_node_ram?u_macro u_level9?*u_node_ram?u_macro u_leaf?*u_bank0?u_macro u_leaf?*u_bank1?u_macro}}
  {west north {u_leaf?*u_bank2?u_macro u_leaf?*u_bank3?u_macro u_set?*u_bank0?u_macro u_set?*u_bank1?u_macro}}
}

# What lies east of each column but the last: a channel by name, "back" for
# two columns back to back, or "seam" for back to back with a strip of rows
# for spare clusters between them.
set column_gaps {A back B back C seam D}

# C and D take the 64x256 pin edges and get the larger share.
set channel_weight {A 1.0 B 1.0 C 1.4 D 1.4}
