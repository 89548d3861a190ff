tile-eco-incremental: repair after routing with the untouched wires kept (trial)
================================================================================

tile-eco-second showed that the repair holds only if the nets it did not touch
keep their wires. This trial repeated its repair (same figures before
rerouting: setup +10.1 ps at SS, hold +8.0 ps at FF) and then kept the wires of
30,453 nets, removed those of the 1,182 changed nets and of the one net whose
pin the router had found without an access point, gave those 1,183 nets guides
from an incremental global route, and cleared the guides of every net that
kept its wires. The scripts were scratch copies of the repair stage and are not
in the flow.

The pin that stopped the earlier trials is the SE pin of a data-memory flop on
a scan-enable branch net of 28 pins::

  [ERROR DRT-1231] Pin g_memory\[1\].u_memory.u_array.g_word\[23\].word\[10\]$_DFF_P_/SE does not have access point

With that net's wires removed as well, the router ran without DRT-1231, so
one net was the whole of that fault. Its marker counts after each pass, against
the full reroute of tile-eco-second::

  kept wires:   26,090  9,160  7,609  6,571  6,085   (stopped after 61 minutes)
  full reroute: 18,202  5,738  5,678    308     35  0

The rerouted nets have to find room among wires that the router does not move,
in the crowded middle of the tile, and after five passes the count had hardly
fallen, so the trial was stopped. Keeping the wires is therefore not enough on
its own at this density. The next attempt should reroute the changed nets
together with their neighbors within a few global-route cells (their wires
removed and their guides kept), so that the router can move them, and keep
every wire farther away.
