Route 10 fix: the functional ECO of the retry turn and the refused invalidate
============================================================================

The RTL of c8cf1ed mends two faults of the RTL that route 10 laid out
(70d1c29): a line waiting for a retry lost the buffer read port to every
forced drain, so full-rate hits could starve it for good, and a write of
``INVAL_PAGE_LO`` or ``INVAL_PAGE_HI`` while an invalidate waited held the
AHB slave until the invalidate was taken, which with the page hold needs a
``PAGE_RELEASE`` through the same slave. A new layout from synthesis takes
about five hours on this machine, so the change went into the vt layout as a
functional ECO, ``make fix`` (``flow/fix.mk``). The flow now synthesizes the
RTL of 70d1c29, made from the tree's RTL by the reverse patch
``flow/fix/layout_rtl.patch``, so every stage up to vt keeps route 10's
stamps, and the fix stage brings that layout to the RTL of the tree.

Patch
-----

``flow/fix/patch.txt`` lists 27 cells and three pin moves. The same steps are
made on the synthesized netlist (``flow/scripts/fix_netlist.py``, which
writes ``fix/1_2_yosys.v``) and on the routed database
(``flow/scripts/fix_eco.tcl``):

- Retry turn (``imc_buffer_ctrl``). Five flops (``retry_wait[3:0]``,
  ``retry_first``) and 18 gates count the cycles of forced drain with a
  replay or retry waiting. The two gates of the read-port selection that
  took ``~forced`` now take ``~forced | retry_first``. The new flops join
  the scan chain after ``any_retry_q`` and take its clock leaf and scan
  enable.
- Refused invalidate write (``imc_core_regs``). Four gates set index bit 5
  (``acc_addr[7]``) for the register decode when an invalidate write meets
  a waiting invalidate. The index is then outside the register map, so the
  access ends with ERROR and writes nothing, as the RTL's ``refused`` term
  does.

The gates were checked against a behavioural model of each patch by a Yosys
SAT miter before the run. On the patched, unrouted database sign-off's
``equiv`` (6 of 6) and ``rtl`` (7 of 7, 79 of 72,941 points on 20,000
random cycles) passed (``signoff run --only rtl,equiv`` with the fix
netlists, own ``--out``).

Routing
-------

The cells were legalized with every other cell locked (35.2 um of
displacement in all, 3.3 um at most), and the global router renewed the
guides of the touched nets. The first two runs routed only the 351 touched
nets and the 307 nets of the new cells' neighbours again and kept every
other wire. Each attempt first stopped with DRT-1231 at
``u_compressor/e4_raw_data[131]``'s scan enable pin, a net that the patch
did not touch, and went on once that net's wires were destroyed too. The
router then left 540 violations (279 shorts, 195 end-of-line keep-outs) in
64 passes, 505 of them between a net routed again and a kept wire, at the
new cells and along the patched nets' paths. Destroying the wires on both
sides of every violation and routing again gave the same 540 in two more
rounds, so the router does not move the kept wires that it runs into.

The third run destroyed every signal wire and routed the block again from
the guides, as the routing stage had. 
It cleared every violation in seven passes (51,709, 10,900, 9,530,
243, 7, 1 and 0; route 10: 51,432, 11,057 and 9,363 in its first three) in
63.5 minutes on twelve threads, peaking at 47.8 GB, with 1,620,820 um of
wire (route 10: 1,620,656 um). With the patch, fill, the final report and
the GDS, ``make fix`` took 78 minutes (08:39 to 09:57 UTC). The layout picture is
``runs/route-10-fix.png``.

=============================================  ==========  ==========  =============
run of the fix stage                           nets routed violations  result
=============================================  ==========  ==========  =============
1: touched nets and neighbours                 658         540         no layout
2: as 1, then two rounds on violation nets     658, 377    540         stopped
3: every signal net from the guides            140,294     0           the fix layout
=============================================  ==========  ==========  =============

Checks of the fix layout
------------------------

``make checks-final FLOW_THREADS=8``: check-design passes 15 of 15 (the
item that missed on the vt layout, the port registers' own spread, reads
49.7 ps at SS against 50 ps), utilization 60.6%, SLVT 13.1% of cells with
101 RVT, 16 chains of 1,436 to 1,441 flops (0.35%), clock-pin slew 55.9 ps
at TT. Its bad case had swapped a fixed 30,000 cells to SLVT, which left
this layout at 34.6% and passed; it now swaps until SLVT holds 40% of the
cells and fails as it must (``slvt_share: 55983 of 139938 cells, 40.0%``).
check-scan-shift passes on the final netlist, with the five new flops in
chain 14 (1,441 flops), and the cut chain fails.

``make views FLOW_THREADS=8`` and ``make check-views``: 17 of 17, the slow
view's worst clock-to-output leaving 472.7 ps outside and its worst input
setup 426.9 ps, against 380 ps; the moved LEF pin and the renamed chain
flop fail.

The test command on the RTL of c8cf1ed with the new cases (``signoff run
--only lock,design,bench,coverage,mutants -j 2``, own ``--out``) passed:
bench 16 of 16, coverage 99.5% of lines and 99.2% of branches, mutants
86.7% and 95.0% with the same survivors as before (2, 17, 27, 110),
workload 0.805.

Sign-off on the fix layout
--------------------------

``signoff run signoff/lira_imc.toml -j 12`` with its own ``--out``, from
10:01 UTC, with an empty ``signoff/pending``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 54 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  grid         7 of 7 items passed, 186 s
    PASS  bench        16 of 16 items passed, 200 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  equiv        6 of 6 items passed, 926 s
    PASS  gatesim      24 of 24 items passed, 1005 s
    PASS  crossings    9 of 9 items passed, 1075 s
    PASS  drc          3 of 3 items passed, 1392 s
    PASS  mutants      2 of 2 items passed, 1497 s
    PASS  lvs          7 of 7 items passed, 1508 s
    PASS  macros       15 of 15 items passed, 1516 s
    PASS  power        4 of 4 items passed, 1555 s
    PASS  parasitics   3 of 3 items passed, 1614 s
    PASS  electrical   19 of 19 items passed, 1615 s
    PASS  slack        54 of 54 items passed, 1619 s
    PASS  corners      14 of 14 items passed, 1619 s
    PASS  rtl          7 of 7 items passed, 1719 s
    PASS  ir           2 of 2 items passed, 5808 s
    PASS  exceptions   3 of 3 items passed, 6265 s
    PASS  clocks       24 of 24 items passed, 6267 s
    PASS  constrained  26 of 26 items passed, 6267 s
    PASS  sdc          33 of 33 items passed, 6271 s
    PASS  routing      6 of 6 items passed, 6864 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lira_imc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ended at 11:57 UTC with SIGNOFF PASS. Main figures: setup +22.9 ps at
SS in func and mbist (``u_compressor/e1_line[29]`` to ``e2_zero``; the vt
layout: +14.96 ps), hold +20.9 ps at SS, +10.7 ps at TT and +0.9 ps at FF
(``ev_data[80]`` to ``u_ingress/u_queue/slot0[120]``, the same path as on
the vt layout, which read +2.2 ps); port skew 47.9 ps at SS against 50 ps
(``u_ingress/u_queue/slot0[440]`` at 517.7 ps against a mean of 565.7 ps,
0 of 3,334 port registers over), clock-pin slew 48.3 ps at TT; IR drop
2.05% on VDD and 1.84% on VSS; 202.1 mW on the workload at TT; 0 of
140,370 signal nets open, no short or rule violation; 1,260 endpoints under
14 exceptions. Every ``record`` figure lies within its bound of
``runs/signoff.csv`` (20 of 20), so the file is unchanged.

Open
----

- Hold at FF is +0.9 ps on ``ev_data[80]`` to ``u_ingress/u_queue/slot0[120]``,
  whose only cell is the input buffer, already RVT. The full reroute took
  1.3 ps of the vt layout's margin.
- Incremental routing of the changed nets alone did not work on this block
  (the 540 violations above), so every functional ECO reroutes the whole
  block, about an hour on twelve threads at 48 GB.
- The 97 RVT clock buffers and four RVT data buffers of the vt stage stay.

