# Core area inside the outline

# Stand the rows in from the die by the edge cells' overhang, on the site grid
# The kit's cells draw NWell and pSD up to 0.30 um past their west and east sides and NWell
# 0.39 um past their top, so a row on the die edge puts wells and implants outside the outline.
# Rounded inward to the 0.48 x 3.78 um site grid, that is one site in from the west and east
# edges and at least one row in from the south and the north. The Metal1 rails, which lie half
# past their rows, then stay inside the die too.
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CELL_OVERHANG_X = 0.30
CELL_OVERHANG_Y = 0.39

# Core area of a die from 0 0 to WIDTH HEIGHT: $(call core_area,WIDTH,HEIGHT)
core_area = $(shell awk -v width=$(1) -v height=$(2) -v site=$(SITE_WIDTH) -v row=$(ROW_HEIGHT) \
  -v overhang_x=$(CELL_OVERHANG_X) -v overhang_y=$(CELL_OVERHANG_Y) \
  'function up(value, grid) { return grid * int(value / grid + 0.999999) } \
   function down(value, grid) { return grid * int(value / grid + 0.000001) } \
   BEGIN { printf "%.2f %.2f %.2f %.2f", up(overhang_x, site), up(overhang_y, row), \
     down(width - overhang_x, site), down(height - overhang_y, row) }')
