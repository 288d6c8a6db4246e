# cells added by repair and scan stitching get their supplies
global_connect
