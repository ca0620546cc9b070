s/    enable <= enable_next;/    enable <= !enable;/
