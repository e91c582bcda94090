Global route of the first placement (G1)
========================================

Review finding R7 asks for the first placement's density and global-route
congestion to be read against the region table. Run G1 global-routed P4's
detailed placement (commit 0a17d66), before any clock tree, with these
commands in one OpenROAD session on four threads::

    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -allow_congestion -verbose

The adjustments are the ones that the kit's notes give for IHP blocks of
this size. The router needed extra iterations and then ended without
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          324406        170989           52.71%             0 /  0 /  0
    Metal3          566079        296840           52.44%             0 /  0 /  0
    Metal4          801804        149593           18.66%             0 /  0 /  0
    Metal5          968529        230020           23.75%             0 /  0 /  0
    Total          2660818        847442           31.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 8120664 um
    [INFO GRT-0303] Global routing runtime = 00:07:37

The placement picture (``placed.png``) shows each lane under its bank in the
lane stack, the capture logic in the west strip, the measurement and scalar
units and the sequencer in the compute area above the buffers, and the
sample window south of the spine next to the buffers' read pins. The
compute core's own register files spread over the buffer pair and the
compute area, so the spine is not a bottleneck at this die size: the core is
2,606.88 um wide, and the spine scales to 263 um. Placement's own
routability estimate was 1.17 (weighted congestion), which global routing
then cleared.

Not done in G1: the clock tree, timing after global route, and any detailed
routing.
