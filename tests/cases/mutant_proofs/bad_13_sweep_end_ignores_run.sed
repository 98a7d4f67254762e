44s/mode_next = (bist_run && (start || start_pending))/mode_next = (start || start_pending)/
