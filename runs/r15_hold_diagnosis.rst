r15: hold-repair cells of the metal top
=======================================

The top of releases 1.0 and 1.1 holds 4,623 cells named ``hold*`` in its
final layout: the base revision's 4,613 and the ten that ECO 2 added. This
run sorts them by cause before the respin changes the flow.

Method
------

``make report-hold-repair`` runs ``scripts/hold_repair_classes.tcl`` on the
final netlist and fast SPEF of a top, with the spare slice's fast timing
view and the functional constraints. Each repair cell is given the worst
hold path through it, and the path's ends set its class. The slack before
repair is that path's slack less the delay from the first repair cell's
input to the last one's output on it, so it leaves the wires in place and
reads a little low. The clock at a slice pin is the pin's arrival plus the
view's earliest inner latency (112.5 ps at FF). ``make
check-hold-repair-bad`` runs the respin's check of at most 2,000 cells on
this layout and sees it fail::

    FAIL hold repair: 4623 cells, more than 2000
    check-hold-repair rejected the bad input

Results
-------

Metal revision's final layout (run r13), func mode, FF::

    class                 cells   ends  before repair min/med/max after min/med/max       start clock min/med/max end clock min/med/max
    reset                    16     10  -5.6/16.8/29.8          32.2/43.2/50.9          37.0/339.0/342.0        37.4/238.1/261.2
    scan stitch            3464   2386  -34.8/7.8/39.9          20.9/33.5/66.7          35.4/228.1/238.8        35.3/228.6/239.4
    into a slice            459    134  -36.5/-15.2/29.1        28.9/42.0/51.0          218.4/224.6/238.1       253.5/258.1/261.2
    register port input      50     25  -12.6/-8.3/50.6         15.1/17.3/183.4         -/-/-                   35.5/37.1/37.6
    other                   634    364  -49.4/1.3/81.8          26.3/51.9/100.2         220.1/229.0/259.0       223.2/228.9/238.2
    total                  4623

Of the scan stitches, 2,622 cells sit on the tracker's chains, 235 on the
reservation queue's and 205 on the export copies'. Of the paths into a
slice, 259 cells are on the credit inputs, 130 on the scan inputs of the
slices' chains and 35 on ``bk_ready``. Most of the other class is on the
reservation and export inputs (217 and 167 cells) and on queue and copy
registers loaded straight from their neighbours (176).

Diagnosis
---------

- The stitch ends met hold by 7.8 ps (median) before any repair, and ends
  whose capturing clock came 5 to 20 ps after the launching one read
  -1.7 to -4.4 ps. The aim of 15 ps gave 1,441 ends one cell, 821 two and
  124 three or more, and left them at +33.5 ps (median) once extracted.
- Into a slice, the ends' clock (slice pin plus inner latency) came 33 ps
  after the start's. The flow's clock report of the final layout gives the
  same gap, 30 ps at FF and 17 ps at SS, while the tree stage had balanced
  it to within 3 ps on estimated wires.
- The flow's own hold at FF was +15.0 ps at global route and +1.5 ps on the
  extracted wires of the base revision (run r10), so the repair on
  extracted wires added 1,415 cells to the 3,166 of the earlier rounds.

The worst setup path of the metal top is ``bk_ready[5]`` into slice 5
(+37.8 ps at SS), and 167 ps of its delay are five hold buffers:

.. code-block:: none

   625.0 1123.9 v input external delay
    29.9 1155.0 v input3236/Y (BUFx2_ASAP7_75t_R)
    28.3 1183.3 v hold9574/Y (BUFx2_ASAP7_75t_R)
    39.0 1222.3 v hold9575/Y (BUFx4_ASAP7_75t_R)
    29.9 1252.3 v hold10506/Y (BUFx2_ASAP7_75t_R)
    39.1 1291.3 v hold10507/Y (BUFx4_ASAP7_75t_R)
    31.1 1322.4 v hold11453/Y (BUFx2_ASAP7_75t_R)
         1322.5   data arrival time
         1360.3   data required time
           37.8   slack (MET)

The plan's hold margins section takes the causes and fixes from here.
