# A macro whose master no LEF names
0,/fakeregfile_128x64/s/fakeregfile_128x64/fakeregfile_128x64_unknown/
