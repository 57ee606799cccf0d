# the spliced layout as the database of the report stage
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
write_db $::env(M1_ODB)
