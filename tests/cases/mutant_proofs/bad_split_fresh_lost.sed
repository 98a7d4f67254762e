105s/next_fresh <= buffer_end;/next_fresh <= 1'b0;/
