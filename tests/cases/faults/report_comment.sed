1s/^\/\/ Pending consumption counts/\/\/ Pending take counts/
