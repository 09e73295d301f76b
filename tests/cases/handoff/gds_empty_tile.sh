# Empty the tile cell of the top's GDS, as a merge without the tile's GDS leaves it
python3 - <<'PY'
import os
import klayout.db as kdb
layout = kdb.Layout()
layout.read('pce_top/pce_top.gds')
tile = layout.cell('pce_tile')
tile.prune_subcells()
tile.clear_shapes()
os.remove('pce_top/pce_top.gds')
layout.write('pce_top/pce_top.gds')
PY
