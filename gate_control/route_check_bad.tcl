# the final stage's route check on the level's final DEF with a dead end added away from the stubs, which must
# fail it
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(BAD_DEF)
set_thread_count $::env(THREADS)
source $::env(ROUTE_CHECK)
