# Stage database to DEF, for pictures and for tools that cannot read the database
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
