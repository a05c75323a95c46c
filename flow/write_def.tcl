# each stage's database also as DEF, which tools that can't read this database take
read_db $::env(RESULTS)/$::env(STAGE).odb
write_def $::env(RESULTS)/$::env(STAGE).def
