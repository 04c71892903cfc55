# Cell mirroring for wire length

# This runs in a session of its own started with one thread, after the
# stage that legalized the cells. The mirroring step's result depends on
# the session's thread count, and set_thread_count does not change it: from
# one saved tile database it mirrored 8,585 cells at 1, 4 and 8 threads and
# 8,586 at 2 and 6. At six threads it also differed between builds whose
# databases before the step were byte-identical, so those builds diverged
# from the tile's clock tree stage on. At one thread it repeated in every run.
read_db $::env(MIRROR_DB)
optimize_mirroring
write_db $::env(MIRROR_DB)
if {[info exists ::env(MIRROR_DEF)]} {
  write_def $::env(MIRROR_DEF)
}
