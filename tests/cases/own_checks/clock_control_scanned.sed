0,/^\( SDFHx[0-9]_ASAP7_75t_[A-Z]* \\\)g_slice/s//\1u_clock_control.g_slice/
