# LEF ABSTRACT
# The abstract blocks every layer that the block uses over its whole area,
# so the chip routes over it on TopMetal2 alone and joins the supply pins on
# TopMetal1.
read_db $::env(BLFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(BLFF_HANDOFF)/blff.lef
