bc0d152dfc536a616487ef58d8e0f7c78d79b3b19b608820128de2fefc9da156  6_final.def
6f47817da89393df559cb644bbb3d6282309129f4a77c2cfdb296c94dcab525e  6_final.v
