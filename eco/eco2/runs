evict_queued:31 evict_filling:32 evict_pointer:33 evict_races:34 evict_random:35 evict_random:36 evict_port:37 evict_release_race:38
