53s/assign write_one = (element == 3'd1) | (element == 3'd3);/assign write_one = (element == 3'd1) | (element == 3'd3) | (element == 3'd6);/
