Runs
====

Every run is ``make place`` (synthesis, floorplan, global placement) at the
thread count given, on the commit named, with the outline 386.10 x 154.44 um.
Timing is the func mode, worst of the slow and fast corners, with placement
parasitics and ideal clocks (``flow/scripts/mode_timing.tcl``). No run has
reached clock-tree synthesis or routing yet, so overflow and DRC counts are
not available, and the placer's own overflow is given instead.

=========  ==========  ===========  ===========  ==============  ========  =========  =====  ============  =======
run        commit      stage        WNS (ps)     TNS (ps)        hold      overflow   DRC    area (um2)    threads
=========  ==========  ===========  ===========  ==============  ========  =========  =====  ============  =======
place-1    (tree)      global pl.   -862.7       -1,054,113      +0.21     1.5%       --     32,532        4
place-2    (tree)      global pl.   -192.6       -47,323         +0.34     --         --     32,291        6
place-3    fb1522f     global pl.   -211.6       -62,594         +0.14     --         --     32,270        6
=========  ==========  ===========  ===========  ==============  ========  =========  =====  ============  =======

place-1 ran on the core RTL as first written, before its first commit (0909ff4).
place-2 ran on the working tree between 0909ff4 and fb1522f. The records:
``place-1.rst``, ``place-2.rst``, ``place-3.rst`` and ``buffer-depth.rst``.
