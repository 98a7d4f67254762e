246s/mixed\[8\*lane +: 8\] = below\[lane\] ? p_data\[8\*lane +: 8\] : a_data\[8\*lane +: 8\];/mixed[8*lane +: 8] = a_data[8*lane +: 8];/
