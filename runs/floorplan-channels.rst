===============================================
Floorplan: staging channels and the state files
===============================================

The four staging macros carry 1,042 signal pins on their channel edges. With the plan's 12 um
shared channel, a trial global route of the 8-window netlist showed 1,243 tracks over the
adjusted capacity. At 20 um it showed 339, none over the real capacity, so the staging and tower
channels are 20 um wide.

The plan puts the odd state register file in the band between the staging pairs. At the plan's
126 um core that band is 32.4 um, less than the register file's 33.6 um. The measured netlist
gives a 131.2 um core and a 37.6 um band, so it fits. A trial with the file beside the key column
instead gave +124 ps against +84 ps at global route and 236 against 339 tracks over capacity. We
kept the plan's placement for this landing, because moving the file changes the architecture's
floorplan, and list the move as an open item.

The key SRAM's pins cover its whole 84 um west edge. At the plan's x = 107 um they would have
faced the staging macros' backs 2 um away, so the key column starts at x = 118.64 um behind a
10 um channel.
