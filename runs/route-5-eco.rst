Route 5's ECO rounds: the routed database repaired and routed again
===================================================================

Both rounds are ``make`` on this machine with ``FLOW_THREADS=8`` (the
detailed router on ten), on route 5's routed database (``runs/route-5.rst``).
The first round is the stage ``eco`` of c99071d (``flow/eco.mk``), the second
the stage ``eco2`` of fd13250 (``flow/eco2.mk``); both run
``flow/scripts/eco.tcl``. Timing figures in this record are the flow's own
view unless they name sign-off: func constraints with ``scan_en`` free, slow
and fast corners, parasitics extracted by OpenRCX from the routed wires.

What changed in the stage (c99071d)
-----------------------------------

- The router's route. The stage's earlier runs destroyed only the wires of
  changed nets and stopped three times with DRT-1231 (a pin without an
  access point) on flops' scan-enable pins that the ECO had not touched.
  The router's pin access counts the wires already in place, so the stage
  now destroys every signal wire (124,558 nets), keeps the global router's
  guides, and routes with the routing stage's arguments and thread count.
  DRT-1231 did not occur again.
- Names. The SRAM clock buffers and nets with '/' in their names and the
  lockup nets that share a latch's name are renamed in every step ahead of
  the extraction, so that the SPEF names them as the database does. Before,
  the first timing step read them before the renaming and dropped their
  parasitics (STA-1650, STA-1652).
- Scan flops (SDFH) may change drive in the ECO. Of the 43 pins left over
  the slew limit by the earlier run's repair, most were scan flops' QN pins.
- A router violation that remains is counted and listed, and the stage goes
  on to the final report and GDS, so that sign-off judges the whole layout.

Round 1 (stage ``eco``)
-----------------------

=================  ==============  ==============  ==============
                   route 5         after repair    routed
=================  ==============  ==============  ==============
setup, slow        -45.44 ps       +5.37 ps        **-46.06 ps**
setup TNS, slow    -6,232 ps       0               -780 ps
setup, fast        +161.46 ps      +165.40 ps      +174.03 ps
hold, slow         -13.42 ps       +15.29 ps       +10.68 ps
hold, fast         -15.62 ps       +10.01 ps       +0.49 ps
slew               148 pins over   14 pins over    --
=================  ==============  ==============  ==============

``repair_design`` (20% margin) resized 48 cells and added 190 buffers in 156
nets; setup repair resized 143 cells (24 up, 119 Vt swaps); hold repair added
1,645 buffers. In all, 1,835 cells were added and 3,245 resized or moved,
and 9,506 nets got new guides. The router's passes::

    pass  0: 51,862    1: 10,871    2: 8,853    3: 194    4: 30
    pass  5: 21        6: 21        7: 8        8: 8      9 to 48: 1

It took 76 minutes with pin access, on ten threads, and peaked at 47.8 GB by
its own count (6 GB in swap). It left the violation of route 5, in the same
place::

    violation type: Metal Spacing
        srcs: net:tag_rdata\[0\] inst:u_tag_1/u_macro
        bbox = (281.8800, 111.3600) - (281.9040, 111.4080) on Layer M4

The cause is in the floorplan, not the router. ``u_tag_0`` stands directly
on ``u_tag_1`` (the top edge of u_tag_1 at y = 111.360 um is the bottom edge
of u_tag_0), and u_tag_0's lowest pin, ``rd_out[0]`` on M4 at y = 111.408 to
111.432 um, lies 48 nm above u_tag_1's M4 obstruction, which covers the whole
macro. Any wire that reaches that pin from the west edge breaks the M4
spacing to the obstruction. The next floorplan needs a gap between stacked
SRAMs (``flow/scripts/macros.tcl``).

The routed setup miss is new. All 22 failing endpoints are
``u_buffer_ctrl/entry[*].pred[4]``, from ``u_probe/n_valid``::

    43   48.7   14.5   28.7 1335.2 v u_buffer_ctrl/load_slew36048/Y (BUFx16f_ASAP7_75t_L)
     1    0.8   22.6  162.6 1497.8 v u_buffer_ctrl/_45619_/Y (OA21x2_ASAP7_75t_L)
                22.6    0.1 1497.9 v u_buffer_ctrl/entry[47].pred[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                           -46.1   slack (VIOLATED)

``load_slew36048`` is one of the buffers that ``repair_design`` added. Its
net reaches 44 pins over 48 um (x = 40.7 to 88.9 um) from a driver at the
east end, and its wire delay appears in the 162.6 ps of the OA21x2 stage.
The resizer had no parasitics for the nets that it made (``EST-0027 no
estimated parasitics. Using wire load models``), so its view saw that net
without wire. The second round repairs from the extraction of this layout.

Round 2 (stage ``eco2``)
------------------------

The second round runs the same script on the first round's
``eco/6_final.odb``, with its own extraction.

=================  ==============  ==============  ==============
                   round 1         after repair    routed
=================  ==============  ==============  ==============
setup, slow        -46.06 ps       +5.35 ps        **+3.37 ps**
setup TNS, slow    -780 ps         0               0
setup, fast        +174.03 ps      +174.03 ps      +167.69 ps
hold, slow         +10.68 ps       +10.68 ps       +11.45 ps
hold, fast         +0.49 ps        +10.00 ps       +8.41 ps
=================  ==============  ==============  ==============

``repair_design`` found 29 slew violations and added 20 buffers in 29 nets,
but the count of pins over the limit stayed at 14 in its view. Setup repair
resized 60 cells (20 up, 40 Vt swaps), and hold repair added 200 buffers.
In all, 220 cells were added and 571 resized or moved, and 1,769 nets got
new guides. The router's passes::

    pass  0: 51,623    1: 10,450    2: 8,864    3: 304    4: 54
    pass  5: 32        6: 13        7: 13       8 to 48: 1

It took 68 minutes and peaked at 47.6 GB by its own count. The one
violation left is the same M4 spacing at the foot of ``u_tag_0`` as above.
With a small change, the routed slack came within 2 ps of the repair's
view.

Sign-off run
------------

SIGNOFF
