from .maupin_tr import PHASES, TILES, Tile, Top
