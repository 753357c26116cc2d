# run by the router with VIEWS_ODB and VIEWS_LEF set
read_db $::env(VIEWS_ODB)

# Obstructions follow the shapes. Blocking each occupied layer whole would also block TopMetal2,
# which only the south-east keep-out occupies, and the chip's straps cross the block there.
write_abstract_lef $::env(VIEWS_LEF)
