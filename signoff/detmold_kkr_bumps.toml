# =============================================================================
# detmold_kkr_bumps.toml : supply bumps of the top, for its sign-off
# =============================================================================

# Supply bumps over the SRAM rows and on at their pitch across the die, one
# of each rail on every M9 strap pair at 34.56 um, each fed at five points
# along its strap under the pad. The table below is generated: it is the
# bumps.toml that flow/top/pdn.tcl writes beside its database. Feeding the
# grid over all its straps would hide the drop across the M9 mesh.
[power]
sources.VDD = [
  ["M9", 411.488, 4.832],
  ["M9", 411.488, 6.832],
  ["M9", 411.488, 8.832],
  ["M9", 411.488, 10.832],
  ["M9", 411.488, 12.832],
  ["M9", 411.488, 38.432],
  ["M9", 411.488, 40.432],
  ["M9", 411.488, 42.432],
  ["M9", 411.488, 44.432],
  ["M9", 411.488, 46.432],
  ["M9", 411.488, 72.032],
  ["M9", 411.488, 74.032],
  ["M9", 411.488, 76.032],
  ["M9", 411.488, 78.032],
  ["M9", 411.488, 80.032],
  ["M9", 411.488, 105.632],
  ["M9", 411.488, 107.632],
  ["M9", 411.488, 109.632],
  ["M9", 411.488, 111.632],
  ["M9", 411.488, 113.632],
  ["M9", 411.488, 139.232],
  ["M9", 411.488, 141.232],
  ["M9", 411.488, 143.232],
  ["M9", 411.488, 145.232],
  ["M9", 411.488, 147.232],
  ["M9", 411.488, 172.832],
  ["M9", 411.488, 174.832],
  ["M9", 411.488, 176.832],
  ["M9", 411.488, 178.832],
  ["M9", 411.488, 180.832],
  ["M9", 411.488, 206.432],
  ["M9", 411.488, 208.432],
  ["M9", 411.488, 210.432],
  ["M9", 411.488, 212.432],
  ["M9", 411.488, 214.432],
  ["M9", 376.928, 4.832],
  ["M9", 376.928, 6.832],
  ["M9", 376.928, 8.832],
  ["M9", 376.928, 10.832],
  ["M9", 376.928, 12.832],
  ["M9", 376.928, 38.432],
  ["M9", 376.928, 40.432],
  ["M9", 376.928, 42.432],
  ["M9", 376.928, 44.432],
  ["M9", 376.928, 46.432],
  ["M9", 376.928, 72.032],
  ["M9", 376.928, 74.032],
  ["M9", 376.928, 76.032],
  ["M9", 376.928, 78.032],
  ["M9", 376.928, 80.032],
  ["M9", 376.928, 105.632],
  ["M9", 376.928, 107.632],
  ["M9", 376.928, 109.632],
  ["M9", 376.928, 111.632],
  ["M9", 376.928, 113.632],
  ["M9", 376.928, 139.232],
  ["M9", 376.928, 141.232],
  ["M9", 376.928, 143.232],
  ["M9", 376.928, 145.232],
  ["M9", 376.928, 147.232],
  ["M9", 376.928, 172.832],
  ["M9", 376.928, 174.832],
  ["M9", 376.928, 176.832],
  ["M9", 376.928, 178.832],
  ["M9", 376.928, 180.832],
  ["M9", 376.928, 206.432],
  ["M9", 376.928, 208.432],
  ["M9", 376.928, 210.432],
  ["M9", 376.928, 212.432],
  ["M9", 376.928, 214.432],
  ["M9", 342.368, 4.832],
  ["M9", 342.368, 6.832],
  ["M9", 342.368, 8.832],
  ["M9", 342.368, 10.832],
  ["M9", 342.368, 12.832],
  ["M9", 342.368, 38.432],
  ["M9", 342.368, 40.432],
  ["M9", 342.368, 42.432],
  ["M9", 342.368, 44.432],
  ["M9", 342.368, 46.432],
  ["M9", 342.368, 72.032],
  ["M9", 342.368, 74.032],
  ["M9", 342.368, 76.032],
  ["M9", 342.368, 78.032],
  ["M9", 342.368, 80.032],
  ["M9", 342.368, 105.632],
  ["M9", 342.368, 107.632],
  ["M9", 342.368, 109.632],
  ["M9", 342.368, 111.632],
  ["M9", 342.368, 113.632],
  ["M9", 342.368, 139.232],
  ["M9", 342.368, 141.232],
  ["M9", 342.368, 143.232],
  ["M9", 342.368, 145.232],
  ["M9", 342.368, 147.232],
  ["M9", 342.368, 172.832],
  ["M9", 342.368, 174.832],
  ["M9", 342.368, 176.832],
  ["M9", 342.368, 178.832],
  ["M9", 342.368, 180.832],
  ["M9", 342.368, 206.432],
  ["M9", 342.368, 208.432],
  ["M9", 342.368, 210.432],
  ["M9", 342.368, 212.432],
  ["M9", 342.368, 214.432],
  ["M9", 307.808, 4.832],
  ["M9", 307.808, 6.832],
  ["M9", 307.808, 8.832],
  ["M9", 307.808, 10.832],
  ["M9", 307.808, 12.832],
  ["M9", 307.808, 38.432],
  ["M9", 307.808, 40.432],
  ["M9", 307.808, 42.432],
  ["M9", 307.808, 44.432],
  ["M9", 307.808, 46.432],
  ["M9", 307.808, 72.032],
  ["M9", 307.808, 74.032],
  ["M9", 307.808, 76.032],
  ["M9", 307.808, 78.032],
  ["M9", 307.808, 80.032],
  ["M9", 307.808, 105.632],
  ["M9", 307.808, 107.632],
  ["M9", 307.808, 109.632],
  ["M9", 307.808, 111.632],
  ["M9", 307.808, 113.632],
  ["M9", 307.808, 139.232],
  ["M9", 307.808, 141.232],
  ["M9", 307.808, 143.232],
  ["M9", 307.808, 145.232],
  ["M9", 307.808, 147.232],
  ["M9", 307.808, 172.832],
  ["M9", 307.808, 174.832],
  ["M9", 307.808, 176.832],
  ["M9", 307.808, 178.832],
  ["M9", 307.808, 180.832],
  ["M9", 307.808, 206.432],
  ["M9", 307.808, 208.432],
  ["M9", 307.808, 210.432],
  ["M9", 307.808, 212.432],
  ["M9", 307.808, 214.432],
  ["M9", 273.248, 4.832],
  ["M9", 273.248, 6.832],
  ["M9", 273.248, 8.832],
  ["M9", 273.248, 10.832],
  ["M9", 273.248, 12.832],
  ["M9", 273.248, 38.432],
  ["M9", 273.248, 40.432],
  ["M9", 273.248, 42.432],
  ["M9", 273.248, 44.432],
  ["M9", 273.248, 46.432],
  ["M9", 273.248, 72.032],
  ["M9", 273.248, 74.032],
  ["M9", 273.248, 76.032],
  ["M9", 273.248, 78.032],
  ["M9", 273.248, 80.032],
  ["M9", 273.248, 105.632],
  ["M9", 273.248, 107.632],
  ["M9", 273.248, 109.632],
  ["M9", 273.248, 111.632],
  ["M9", 273.248, 113.632],
  ["M9", 273.248, 139.232],
  ["M9", 273.248, 141.232],
  ["M9", 273.248, 143.232],
  ["M9", 273.248, 145.232],
  ["M9", 273.248, 147.232],
  ["M9", 273.248, 172.832],
  ["M9", 273.248, 174.832],
  ["M9", 273.248, 176.832],
  ["M9", 273.248, 178.832],
  ["M9", 273.248, 180.832],
  ["M9", 273.248, 206.432],
  ["M9", 273.248, 208.432],
  ["M9", 273.248, 210.432],
  ["M9", 273.248, 212.432],
  ["M9", 273.248, 214.432],
  ["M9", 238.688, 4.832],
  ["M9", 238.688, 6.832],
  ["M9", 238.688, 8.832],
  ["M9", 238.688, 10.832],
  ["M9", 238.688, 12.832],
  ["M9", 238.688, 38.432],
  ["M9", 238.688, 40.432],
  ["M9", 238.688, 42.432],
  ["M9", 238.688, 44.432],
  ["M9", 238.688, 46.432],
  ["M9", 238.688, 72.032],
  ["M9", 238.688, 74.032],
  ["M9", 238.688, 76.032],
  ["M9", 238.688, 78.032],
  ["M9", 238.688, 80.032],
  ["M9", 238.688, 105.632],
  ["M9", 238.688, 107.632],
  ["M9", 238.688, 109.632],
  ["M9", 238.688, 111.632],
  ["M9", 238.688, 113.632],
  ["M9", 238.688, 139.232],
  ["M9", 238.688, 141.232],
  ["M9", 238.688, 143.232],
  ["M9", 238.688, 145.232],
  ["M9", 238.688, 147.232],
  ["M9", 238.688, 172.832],
  ["M9", 238.688, 174.832],
  ["M9", 238.688, 176.832],
  ["M9", 238.688, 178.832],
  ["M9", 238.688, 180.832],
  ["M9", 238.688, 206.432],
  ["M9", 238.688, 208.432],
  ["M9", 238.688, 210.432],
  ["M9", 238.688, 212.432],
  ["M9", 238.688, 214.432],
  ["M9", 204.128, 4.832],
  ["M9", 204.128, 6.832],
  ["M9", 204.128, 8.832],
  ["M9", 204.128, 10.832],
  ["M9", 204.128, 12.832],
  ["M9", 204.128, 38.432],
  ["M9", 204.128, 40.432],
  ["M9", 204.128, 42.432],
  ["M9", 204.128, 44.432],
  ["M9", 204.128, 46.432],
  ["M9", 204.128, 72.032],
  ["M9", 204.128, 74.032],
  ["M9", 204.128, 76.032],
  ["M9", 204.128, 78.032],
  ["M9", 204.128, 80.032],
  ["M9", 204.128, 105.632],
  ["M9", 204.128, 107.632],
  ["M9", 204.128, 109.632],
  ["M9", 204.128, 111.632],
  ["M9", 204.128, 113.632],
  ["M9", 204.128, 139.232],
  ["M9", 204.128, 141.232],
  ["M9", 204.128, 143.232],
  ["M9", 204.128, 145.232],
  ["M9", 204.128, 147.232],
  ["M9", 204.128, 172.832],
  ["M9", 204.128, 174.832],
  ["M9", 204.128, 176.832],
  ["M9", 204.128, 178.832],
  ["M9", 204.128, 180.832],
  ["M9", 204.128, 206.432],
  ["M9", 204.128, 208.432],
  ["M9", 204.128, 210.432],
  ["M9", 204.128, 212.432],
  ["M9", 204.128, 214.432],
  ["M9", 169.568, 4.832],
  ["M9", 169.568, 6.832],
  ["M9", 169.568, 8.832],
  ["M9", 169.568, 10.832],
  ["M9", 169.568, 12.832],
  ["M9", 169.568, 38.432],
  ["M9", 169.568, 40.432],
  ["M9", 169.568, 42.432],
  ["M9", 169.568, 44.432],
  ["M9", 169.568, 46.432],
  ["M9", 169.568, 72.032],
  ["M9", 169.568, 74.032],
  ["M9", 169.568, 76.032],
  ["M9", 169.568, 78.032],
  ["M9", 169.568, 80.032],
  ["M9", 169.568, 105.632],
  ["M9", 169.568, 107.632],
  ["M9", 169.568, 109.632],
  ["M9", 169.568, 111.632],
  ["M9", 169.568, 113.632],
  ["M9", 169.568, 139.232],
  ["M9", 169.568, 141.232],
  ["M9", 169.568, 143.232],
  ["M9", 169.568, 145.232],
  ["M9", 169.568, 147.232],
  ["M9", 169.568, 172.832],
  ["M9", 169.568, 174.832],
  ["M9", 169.568, 176.832],
  ["M9", 169.568, 178.832],
  ["M9", 169.568, 180.832],
  ["M9", 169.568, 206.432],
  ["M9", 169.568, 208.432],
  ["M9", 169.568, 210.432],
  ["M9", 169.568, 212.432],
  ["M9", 169.568, 214.432],
  ["M9", 135.008, 4.832],
  ["M9", 135.008, 6.832],
  ["M9", 135.008, 8.832],
  ["M9", 135.008, 10.832],
  ["M9", 135.008, 12.832],
  ["M9", 135.008, 38.432],
  ["M9", 135.008, 40.432],
  ["M9", 135.008, 42.432],
  ["M9", 135.008, 44.432],
  ["M9", 135.008, 46.432],
  ["M9", 135.008, 72.032],
  ["M9", 135.008, 74.032],
  ["M9", 135.008, 76.032],
  ["M9", 135.008, 78.032],
  ["M9", 135.008, 80.032],
  ["M9", 135.008, 105.632],
  ["M9", 135.008, 107.632],
  ["M9", 135.008, 109.632],
  ["M9", 135.008, 111.632],
  ["M9", 135.008, 113.632],
  ["M9", 135.008, 139.232],
  ["M9", 135.008, 141.232],
  ["M9", 135.008, 143.232],
  ["M9", 135.008, 145.232],
  ["M9", 135.008, 147.232],
  ["M9", 135.008, 172.832],
  ["M9", 135.008, 174.832],
  ["M9", 135.008, 176.832],
  ["M9", 135.008, 178.832],
  ["M9", 135.008, 180.832],
  ["M9", 135.008, 206.432],
  ["M9", 135.008, 208.432],
  ["M9", 135.008, 210.432],
  ["M9", 135.008, 212.432],
  ["M9", 135.008, 214.432],
  ["M9", 100.448, 4.832],
  ["M9", 100.448, 6.832],
  ["M9", 100.448, 8.832],
  ["M9", 100.448, 10.832],
  ["M9", 100.448, 12.832],
  ["M9", 100.448, 38.432],
  ["M9", 100.448, 40.432],
  ["M9", 100.448, 42.432],
  ["M9", 100.448, 44.432],
  ["M9", 100.448, 46.432],
  ["M9", 100.448, 72.032],
  ["M9", 100.448, 74.032],
  ["M9", 100.448, 76.032],
  ["M9", 100.448, 78.032],
  ["M9", 100.448, 80.032],
  ["M9", 100.448, 105.632],
  ["M9", 100.448, 107.632],
  ["M9", 100.448, 109.632],
  ["M9", 100.448, 111.632],
  ["M9", 100.448, 113.632],
  ["M9", 100.448, 139.232],
  ["M9", 100.448, 141.232],
  ["M9", 100.448, 143.232],
  ["M9", 100.448, 145.232],
  ["M9", 100.448, 147.232],
  ["M9", 100.448, 172.832],
  ["M9", 100.448, 174.832],
  ["M9", 100.448, 176.832],
  ["M9", 100.448, 178.832],
  ["M9", 100.448, 180.832],
  ["M9", 100.448, 206.432],
  ["M9", 100.448, 208.432],
  ["M9", 100.448, 210.432],
  ["M9", 100.448, 212.432],
  ["M9", 100.448, 214.432],
  ["M9", 65.888, 4.832],
  ["M9", 65.888, 6.832],
  ["M9", 65.888, 8.832],
  ["M9", 65.888, 10.832],
  ["M9", 65.888, 12.832],
  ["M9", 65.888, 38.432],
  ["M9", 65.888, 40.432],
  ["M9", 65.888, 42.432],
  ["M9", 65.888, 44.432],
  ["M9", 65.888, 46.432],
  ["M9", 65.888, 72.032],
  ["M9", 65.888, 74.032],
  ["M9", 65.888, 76.032],
  ["M9", 65.888, 78.032],
  ["M9", 65.888, 80.032],
  ["M9", 65.888, 105.632],
  ["M9", 65.888, 107.632],
  ["M9", 65.888, 109.632],
  ["M9", 65.888, 111.632],
  ["M9", 65.888, 113.632],
  ["M9", 65.888, 139.232],
  ["M9", 65.888, 141.232],
  ["M9", 65.888, 143.232],
  ["M9", 65.888, 145.232],
  ["M9", 65.888, 147.232],
  ["M9", 65.888, 172.832],
  ["M9", 65.888, 174.832],
  ["M9", 65.888, 176.832],
  ["M9", 65.888, 178.832],
  ["M9", 65.888, 180.832],
  ["M9", 65.888, 206.432],
  ["M9", 65.888, 208.432],
  ["M9", 65.888, 210.432],
  ["M9", 65.888, 212.432],
  ["M9", 65.888, 214.432],
  ["M9", 31.328, 4.832],
  ["M9", 31.328, 6.832],
  ["M9", 31.328, 8.832],
  ["M9", 31.328, 10.832],
  ["M9", 31.328, 12.832],
  ["M9", 31.328, 38.432],
  ["M9", 31.328, 40.432],
  ["M9", 31.328, 42.432],
  ["M9", 31.328, 44.432],
  ["M9", 31.328, 46.432],
  ["M9", 31.328, 72.032],
  ["M9", 31.328, 74.032],
  ["M9", 31.328, 76.032],
  ["M9", 31.328, 78.032],
  ["M9", 31.328, 80.032],
  ["M9", 31.328, 105.632],
  ["M9", 31.328, 107.632],
  ["M9", 31.328, 109.632],
  ["M9", 31.328, 111.632],
  ["M9", 31.328, 113.632],
  ["M9", 31.328, 139.232],
  ["M9", 31.328, 141.232],
  ["M9", 31.328, 143.232],
  ["M9", 31.328, 145.232],
  ["M9", 31.328, 147.232],
  ["M9", 31.328, 172.832],
  ["M9", 31.328, 174.832],
  ["M9", 31.328, 176.832],
  ["M9", 31.328, 178.832],
  ["M9", 31.328, 180.832],
  ["M9", 31.328, 206.432],
  ["M9", 31.328, 208.432],
  ["M9", 31.328, 210.432],
  ["M9", 31.328, 212.432],
  ["M9", 31.328, 214.432]
]
sources.VSS = [
  ["M9", 428.768, 4.832],
  ["M9", 428.768, 6.832],
  ["M9", 428.768, 8.832],
  ["M9", 428.768, 10.832],
  ["M9", 428.768, 12.832],
  ["M9", 428.768, 38.432],
  ["M9", 428.768, 40.432],
  ["M9", 428.768, 42.432],
  ["M9", 428.768, 44.432],
  ["M9", 428.768, 46.432],
  ["M9", 428.768, 72.032],
  ["M9", 428.768, 74.032],
  ["M9", 428.768, 76.032],
  ["M9", 428.768, 78.032],
  ["M9", 428.768, 80.032],
  ["M9", 428.768, 105.632],
  ["M9", 428.768, 107.632],
  ["M9", 428.768, 109.632],
  ["M9", 428.768, 111.632],
  ["M9", 428.768, 113.632],
  ["M9", 428.768, 139.232],
  ["M9", 428.768, 141.232],
  ["M9", 428.768, 143.232],
  ["M9", 428.768, 145.232],
  ["M9", 428.768, 147.232],
  ["M9", 428.768, 172.832],
  ["M9", 428.768, 174.832],
  ["M9", 428.768, 176.832],
  ["M9", 428.768, 178.832],
  ["M9", 428.768, 180.832],
  ["M9", 428.768, 206.432],
  ["M9", 428.768, 208.432],
  ["M9", 428.768, 210.432],
  ["M9", 428.768, 212.432],
  ["M9", 428.768, 214.432],
  ["M9", 394.208, 4.832],
  ["M9", 394.208, 6.832],
  ["M9", 394.208, 8.832],
  ["M9", 394.208, 10.832],
  ["M9", 394.208, 12.832],
  ["M9", 394.208, 38.432],
  ["M9", 394.208, 40.432],
  ["M9", 394.208, 42.432],
  ["M9", 394.208, 44.432],
  ["M9", 394.208, 46.432],
  ["M9", 394.208, 72.032],
  ["M9", 394.208, 74.032],
  ["M9", 394.208, 76.032],
  ["M9", 394.208, 78.032],
  ["M9", 394.208, 80.032],
  ["M9", 394.208, 105.632],
  ["M9", 394.208, 107.632],
  ["M9", 394.208, 109.632],
  ["M9", 394.208, 111.632],
  ["M9", 394.208, 113.632],
  ["M9", 394.208, 139.232],
  ["M9", 394.208, 141.232],
  ["M9", 394.208, 143.232],
  ["M9", 394.208, 145.232],
  ["M9", 394.208, 147.232],
  ["M9", 394.208, 172.832],
  ["M9", 394.208, 174.832],
  ["M9", 394.208, 176.832],
  ["M9", 394.208, 178.832],
  ["M9", 394.208, 180.832],
  ["M9", 394.208, 206.432],
  ["M9", 394.208, 208.432],
  ["M9", 394.208, 210.432],
  ["M9", 394.208, 212.432],
  ["M9", 394.208, 214.432],
  ["M9", 359.648, 4.832],
  ["M9", 359.648, 6.832],
  ["M9", 359.648, 8.832],
  ["M9", 359.648, 10.832],
  ["M9", 359.648, 12.832],
  ["M9", 359.648, 38.432],
  ["M9", 359.648, 40.432],
  ["M9", 359.648, 42.432],
  ["M9", 359.648, 44.432],
  ["M9", 359.648, 46.432],
  ["M9", 359.648, 72.032],
  ["M9", 359.648, 74.032],
  ["M9", 359.648, 76.032],
  ["M9", 359.648, 78.032],
  ["M9", 359.648, 80.032],
  ["M9", 359.648, 105.632],
  ["M9", 359.648, 107.632],
  ["M9", 359.648, 109.632],
  ["M9", 359.648, 111.632],
  ["M9", 359.648, 113.632],
  ["M9", 359.648, 139.232],
  ["M9", 359.648, 141.232],
  ["M9", 359.648, 143.232],
  ["M9", 359.648, 145.232],
  ["M9", 359.648, 147.232],
  ["M9", 359.648, 172.832],
  ["M9", 359.648, 174.832],
  ["M9", 359.648, 176.832],
  ["M9", 359.648, 178.832],
  ["M9", 359.648, 180.832],
  ["M9", 359.648, 206.432],
  ["M9", 359.648, 208.432],
  ["M9", 359.648, 210.432],
  ["M9", 359.648, 212.432],
  ["M9", 359.648, 214.432],
  ["M9", 325.088, 4.832],
  ["M9", 325.088, 6.832],
  ["M9", 325.088, 8.832],
  ["M9", 325.088, 10.832],
  ["M9", 325.088, 12.832],
  ["M9", 325.088, 38.432],
  ["M9", 325.088, 40.432],
  ["M9", 325.088, 42.432],
  ["M9", 325.088, 44.432],
  ["M9", 325.088, 46.432],
  ["M9", 325.088, 72.032],
  ["M9", 325.088, 74.032],
  ["M9", 325.088, 76.032],
  ["M9", 325.088, 78.032],
  ["M9", 325.088, 80.032],
  ["M9", 325.088, 105.632],
  ["M9", 325.088, 107.632],
  ["M9", 325.088, 109.632],
  ["M9", 325.088, 111.632],
  ["M9", 325.088, 113.632],
  ["M9", 325.088, 139.232],
  ["M9", 325.088, 141.232],
  ["M9", 325.088, 143.232],
  ["M9", 325.088, 145.232],
  ["M9", 325.088, 147.232],
  ["M9", 325.088, 172.832],
  ["M9", 325.088, 174.832],
  ["M9", 325.088, 176.832],
  ["M9", 325.088, 178.832],
  ["M9", 325.088, 180.832],
  ["M9", 325.088, 206.432],
  ["M9", 325.088, 208.432],
  ["M9", 325.088, 210.432],
  ["M9", 325.088, 212.432],
  ["M9", 325.088, 214.432],
  ["M9", 290.528, 4.832],
  ["M9", 290.528, 6.832],
  ["M9", 290.528, 8.832],
  ["M9", 290.528, 10.832],
  ["M9", 290.528, 12.832],
  ["M9", 290.528, 38.432],
  ["M9", 290.528, 40.432],
  ["M9", 290.528, 42.432],
  ["M9", 290.528, 44.432],
  ["M9", 290.528, 46.432],
  ["M9", 290.528, 72.032],
  ["M9", 290.528, 74.032],
  ["M9", 290.528, 76.032],
  ["M9", 290.528, 78.032],
  ["M9", 290.528, 80.032],
  ["M9", 290.528, 105.632],
  ["M9", 290.528, 107.632],
  ["M9", 290.528, 109.632],
  ["M9", 290.528, 111.632],
  ["M9", 290.528, 113.632],
  ["M9", 290.528, 139.232],
  ["M9", 290.528, 141.232],
  ["M9", 290.528, 143.232],
  ["M9", 290.528, 145.232],
  ["M9", 290.528, 147.232],
  ["M9", 290.528, 172.832],
  ["M9", 290.528, 174.832],
  ["M9", 290.528, 176.832],
  ["M9", 290.528, 178.832],
  ["M9", 290.528, 180.832],
  ["M9", 290.528, 206.432],
  ["M9", 290.528, 208.432],
  ["M9", 290.528, 210.432],
  ["M9", 290.528, 212.432],
  ["M9", 290.528, 214.432],
  ["M9", 255.968, 4.832],
  ["M9", 255.968, 6.832],
  ["M9", 255.968, 8.832],
  ["M9", 255.968, 10.832],
  ["M9", 255.968, 12.832],
  ["M9", 255.968, 38.432],
  ["M9", 255.968, 40.432],
  ["M9", 255.968, 42.432],
  ["M9", 255.968, 44.432],
  ["M9", 255.968, 46.432],
  ["M9", 255.968, 72.032],
  ["M9", 255.968, 74.032],
  ["M9", 255.968, 76.032],
  ["M9", 255.968, 78.032],
  ["M9", 255.968, 80.032],
  ["M9", 255.968, 105.632],
  ["M9", 255.968, 107.632],
  ["M9", 255.968, 109.632],
  ["M9", 255.968, 111.632],
  ["M9", 255.968, 113.632],
  ["M9", 255.968, 139.232],
  ["M9", 255.968, 141.232],
  ["M9", 255.968, 143.232],
  ["M9", 255.968, 145.232],
  ["M9", 255.968, 147.232],
  ["M9", 255.968, 172.832],
  ["M9", 255.968, 174.832],
  ["M9", 255.968, 176.832],
  ["M9", 255.968, 178.832],
  ["M9", 255.968, 180.832],
  ["M9", 255.968, 206.432],
  ["M9", 255.968, 208.432],
  ["M9", 255.968, 210.432],
  ["M9", 255.968, 212.432],
  ["M9", 255.968, 214.432],
  ["M9", 221.408, 4.832],
  ["M9", 221.408, 6.832],
  ["M9", 221.408, 8.832],
  ["M9", 221.408, 10.832],
  ["M9", 221.408, 12.832],
  ["M9", 221.408, 38.432],
  ["M9", 221.408, 40.432],
  ["M9", 221.408, 42.432],
  ["M9", 221.408, 44.432],
  ["M9", 221.408, 46.432],
  ["M9", 221.408, 72.032],
  ["M9", 221.408, 74.032],
  ["M9", 221.408, 76.032],
  ["M9", 221.408, 78.032],
  ["M9", 221.408, 80.032],
  ["M9", 221.408, 105.632],
  ["M9", 221.408, 107.632],
  ["M9", 221.408, 109.632],
  ["M9", 221.408, 111.632],
  ["M9", 221.408, 113.632],
  ["M9", 221.408, 139.232],
  ["M9", 221.408, 141.232],
  ["M9", 221.408, 143.232],
  ["M9", 221.408, 145.232],
  ["M9", 221.408, 147.232],
  ["M9", 221.408, 172.832],
  ["M9", 221.408, 174.832],
  ["M9", 221.408, 176.832],
  ["M9", 221.408, 178.832],
  ["M9", 221.408, 180.832],
  ["M9", 221.408, 206.432],
  ["M9", 221.408, 208.432],
  ["M9", 221.408, 210.432],
  ["M9", 221.408, 212.432],
  ["M9", 221.408, 214.432],
  ["M9", 186.848, 4.832],
  ["M9", 186.848, 6.832],
  ["M9", 186.848, 8.832],
  ["M9", 186.848, 10.832],
  ["M9", 186.848, 12.832],
  ["M9", 186.848, 38.432],
  ["M9", 186.848, 40.432],
  ["M9", 186.848, 42.432],
  ["M9", 186.848, 44.432],
  ["M9", 186.848, 46.432],
  ["M9", 186.848, 72.032],
  ["M9", 186.848, 74.032],
  ["M9", 186.848, 76.032],
  ["M9", 186.848, 78.032],
  ["M9", 186.848, 80.032],
  ["M9", 186.848, 105.632],
  ["M9", 186.848, 107.632],
  ["M9", 186.848, 109.632],
  ["M9", 186.848, 111.632],
  ["M9", 186.848, 113.632],
  ["M9", 186.848, 139.232],
  ["M9", 186.848, 141.232],
  ["M9", 186.848, 143.232],
  ["M9", 186.848, 145.232],
  ["M9", 186.848, 147.232],
  ["M9", 186.848, 172.832],
  ["M9", 186.848, 174.832],
  ["M9", 186.848, 176.832],
  ["M9", 186.848, 178.832],
  ["M9", 186.848, 180.832],
  ["M9", 186.848, 206.432],
  ["M9", 186.848, 208.432],
  ["M9", 186.848, 210.432],
  ["M9", 186.848, 212.432],
  ["M9", 186.848, 214.432],
  ["M9", 152.288, 4.832],
  ["M9", 152.288, 6.832],
  ["M9", 152.288, 8.832],
  ["M9", 152.288, 10.832],
  ["M9", 152.288, 12.832],
  ["M9", 152.288, 38.432],
  ["M9", 152.288, 40.432],
  ["M9", 152.288, 42.432],
  ["M9", 152.288, 44.432],
  ["M9", 152.288, 46.432],
  ["M9", 152.288, 72.032],
  ["M9", 152.288, 74.032],
  ["M9", 152.288, 76.032],
  ["M9", 152.288, 78.032],
  ["M9", 152.288, 80.032],
  ["M9", 152.288, 105.632],
  ["M9", 152.288, 107.632],
  ["M9", 152.288, 109.632],
  ["M9", 152.288, 111.632],
  ["M9", 152.288, 113.632],
  ["M9", 152.288, 139.232],
  ["M9", 152.288, 141.232],
  ["M9", 152.288, 143.232],
  ["M9", 152.288, 145.232],
  ["M9", 152.288, 147.232],
  ["M9", 152.288, 172.832],
  ["M9", 152.288, 174.832],
  ["M9", 152.288, 176.832],
  ["M9", 152.288, 178.832],
  ["M9", 152.288, 180.832],
  ["M9", 152.288, 206.432],
  ["M9", 152.288, 208.432],
  ["M9", 152.288, 210.432],
  ["M9", 152.288, 212.432],
  ["M9", 152.288, 214.432],
  ["M9", 117.728, 4.832],
  ["M9", 117.728, 6.832],
  ["M9", 117.728, 8.832],
  ["M9", 117.728, 10.832],
  ["M9", 117.728, 12.832],
  ["M9", 117.728, 38.432],
  ["M9", 117.728, 40.432],
  ["M9", 117.728, 42.432],
  ["M9", 117.728, 44.432],
  ["M9", 117.728, 46.432],
  ["M9", 117.728, 72.032],
  ["M9", 117.728, 74.032],
  ["M9", 117.728, 76.032],
  ["M9", 117.728, 78.032],
  ["M9", 117.728, 80.032],
  ["M9", 117.728, 105.632],
  ["M9", 117.728, 107.632],
  ["M9", 117.728, 109.632],
  ["M9", 117.728, 111.632],
  ["M9", 117.728, 113.632],
  ["M9", 117.728, 139.232],
  ["M9", 117.728, 141.232],
  ["M9", 117.728, 143.232],
  ["M9", 117.728, 145.232],
  ["M9", 117.728, 147.232],
  ["M9", 117.728, 172.832],
  ["M9", 117.728, 174.832],
  ["M9", 117.728, 176.832],
  ["M9", 117.728, 178.832],
  ["M9", 117.728, 180.832],
  ["M9", 117.728, 206.432],
  ["M9", 117.728, 208.432],
  ["M9", 117.728, 210.432],
  ["M9", 117.728, 212.432],
  ["M9", 117.728, 214.432],
  ["M9", 83.168, 4.832],
  ["M9", 83.168, 6.832],
  ["M9", 83.168, 8.832],
  ["M9", 83.168, 10.832],
  ["M9", 83.168, 12.832],
  ["M9", 83.168, 38.432],
  ["M9", 83.168, 40.432],
  ["M9", 83.168, 42.432],
  ["M9", 83.168, 44.432],
  ["M9", 83.168, 46.432],
  ["M9", 83.168, 72.032],
  ["M9", 83.168, 74.032],
  ["M9", 83.168, 76.032],
  ["M9", 83.168, 78.032],
  ["M9", 83.168, 80.032],
  ["M9", 83.168, 105.632],
  ["M9", 83.168, 107.632],
  ["M9", 83.168, 109.632],
  ["M9", 83.168, 111.632],
  ["M9", 83.168, 113.632],
  ["M9", 83.168, 139.232],
  ["M9", 83.168, 141.232],
  ["M9", 83.168, 143.232],
  ["M9", 83.168, 145.232],
  ["M9", 83.168, 147.232],
  ["M9", 83.168, 172.832],
  ["M9", 83.168, 174.832],
  ["M9", 83.168, 176.832],
  ["M9", 83.168, 178.832],
  ["M9", 83.168, 180.832],
  ["M9", 83.168, 206.432],
  ["M9", 83.168, 208.432],
  ["M9", 83.168, 210.432],
  ["M9", 83.168, 212.432],
  ["M9", 83.168, 214.432],
  ["M9", 48.608, 4.832],
  ["M9", 48.608, 6.832],
  ["M9", 48.608, 8.832],
  ["M9", 48.608, 10.832],
  ["M9", 48.608, 12.832],
  ["M9", 48.608, 38.432],
  ["M9", 48.608, 40.432],
  ["M9", 48.608, 42.432],
  ["M9", 48.608, 44.432],
  ["M9", 48.608, 46.432],
  ["M9", 48.608, 72.032],
  ["M9", 48.608, 74.032],
  ["M9", 48.608, 76.032],
  ["M9", 48.608, 78.032],
  ["M9", 48.608, 80.032],
  ["M9", 48.608, 105.632],
  ["M9", 48.608, 107.632],
  ["M9", 48.608, 109.632],
  ["M9", 48.608, 111.632],
  ["M9", 48.608, 113.632],
  ["M9", 48.608, 139.232],
  ["M9", 48.608, 141.232],
  ["M9", 48.608, 143.232],
  ["M9", 48.608, 145.232],
  ["M9", 48.608, 147.232],
  ["M9", 48.608, 172.832],
  ["M9", 48.608, 174.832],
  ["M9", 48.608, 176.832],
  ["M9", 48.608, 178.832],
  ["M9", 48.608, 180.832],
  ["M9", 48.608, 206.432],
  ["M9", 48.608, 208.432],
  ["M9", 48.608, 210.432],
  ["M9", 48.608, 212.432],
  ["M9", 48.608, 214.432],
  ["M9", 14.048, 4.832],
  ["M9", 14.048, 6.832],
  ["M9", 14.048, 8.832],
  ["M9", 14.048, 10.832],
  ["M9", 14.048, 12.832],
  ["M9", 14.048, 38.432],
  ["M9", 14.048, 40.432],
  ["M9", 14.048, 42.432],
  ["M9", 14.048, 44.432],
  ["M9", 14.048, 46.432],
  ["M9", 14.048, 72.032],
  ["M9", 14.048, 74.032],
  ["M9", 14.048, 76.032],
  ["M9", 14.048, 78.032],
  ["M9", 14.048, 80.032],
  ["M9", 14.048, 105.632],
  ["M9", 14.048, 107.632],
  ["M9", 14.048, 109.632],
  ["M9", 14.048, 111.632],
  ["M9", 14.048, 113.632],
  ["M9", 14.048, 139.232],
  ["M9", 14.048, 141.232],
  ["M9", 14.048, 143.232],
  ["M9", 14.048, 145.232],
  ["M9", 14.048, 147.232],
  ["M9", 14.048, 172.832],
  ["M9", 14.048, 174.832],
  ["M9", 14.048, 176.832],
  ["M9", 14.048, 178.832],
  ["M9", 14.048, 180.832],
  ["M9", 14.048, 206.432],
  ["M9", 14.048, 208.432],
  ["M9", 14.048, 210.432],
  ["M9", 14.048, 212.432],
  ["M9", 14.048, 214.432]
]
