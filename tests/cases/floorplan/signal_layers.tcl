# settings that let signals use met5
lappend settings tests/cases/floorplan/met5_config.mk
