95s/(mode == MODE_SWEEP || mode == MODE_CLEAR)/(!(mode == MODE_SWEEP) || mode == MODE_CLEAR)/
