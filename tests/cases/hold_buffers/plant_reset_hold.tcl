# ----------------------------------------------------------------------
# plant_reset_hold.tcl
# Bad input: a hold buffer on a reset net
# ----------------------------------------------------------------------

# Deliberate test fault. One delay cell named like a hold buffer is put
# between the net that drives the first partition's reset port and that
# port, so the hold buffer check must fail on the written database.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set port [$block findITerm u_part0/rst_n]
set reset_net [$port getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set planted [odb::dbInst_create $block $master hold_planted]
set delayed [odb::dbNet_create $block hold_planted_net]
$port disconnect
$port connect $delayed
[$planted findITerm A] connect $reset_net
[$planted findITerm X] connect $delayed
write_db $::env(HOLD_BAD_DB)
