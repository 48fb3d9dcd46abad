# Power of each tile in the top's power and drop analysis, for the functional run and the idle variant: none is
# given here, so that each tile counts at the power of the tile's own sign-off run, the default for a hardened
# block. The shift variant reads instead a file that scripts/tile_power.py writes from the tile's shift-mode run.
