read_db $::env(ODB_FILE)

# The channel blockages are soft with a density limit, which DEF readers refuse on one blockage. They
# only guide the placer, so the DEF leaves them out.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
write_def $::env(DEF_FILE)
