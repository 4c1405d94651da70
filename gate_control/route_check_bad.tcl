# the final stage's route check on the level's final database with another kind allowed in place of the stubs'
# kind, so that the stubs' dead ends must fail it
read_db $::env(FINAL_DB)
set_thread_count $::env(THREADS)
source $::env(ROUTE_CHECK)
