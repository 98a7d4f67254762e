/^- look probe slice 2: latency /d
