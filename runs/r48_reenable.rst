R48 layout of the D29 mend
==========================

R48 lays out the RTL of commit 8569f8a, which mends design review D29 in the partition's elastic buffer read side. The mend changes the partition's netlist, so both levels are built again from synthesis. The run started ``make -k -j2 final RUN=R48 FLOW_THREADS=12`` in a new clone with an empty build folder, whose rtl/, constraints/, flow/, mk/ and Makefile are those of 8569f8a; the later commits change only the bench, its cases and the documents. The thread count is 12 (R47 ran at 8), so its databases are not expected to match R47's cell for cell. Sign-off, the views and the project's reports follow with ``make signoff RUN=R48 SIGNOFF_ARGS=--release FLOW_THREADS=12`` in the same clone and build folder, whose flow stages are then current.

Partition
---------

Stage times of the first partition layout at 12 threads, from the stage log's elapsed times:

==================  ==========  ==========
stage               R48         R47 (8)
==================  ==========  ==========
synthesis           1.3 min     1.3 min
global placement    2.1 min     2.2 min
clock tree          4.6 min     4.2 min
global routing      5.7 min     7.5 min
detailed routing    18.3 min    28.2 min
ECO                 23.2 min    29.4 min
==================  ==========  ==========

The ECO stage's last reports give -4.14 ps of setup and +3.15 ps of hold, and the setup trim takes up the setup, as in R47::

    [INFO FLW-0161] 23615 nets rerouted, 1771 TX nets and 1537 clock nets kept
    [INFO FLW-0169] 43 TX path cells swapped to another threshold voltage
    worst slack max -4.14
    worst slack min 3.15

First partition sign-off
------------------------

The partition's setup trim closed setup (0.00 ps at SS) with +2.99 ps of hold. ``make -k -j3 signoff RUN=R48 SIGNOFF_ARGS=--release FLOW_THREADS=12`` was then started in the same clone at commit a00bb99, which left every flow stage current, and its partition release run failed two of its checks::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 9555.1 (at most 9520)
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 5.24, recorded as 5.0882 (within 0.102)
    SIGNOFF FAIL jam_port (not signed off): 26 passed; failed: goals, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every other check passed, slack, electrical, DRC, LVS, IR drop, gate-level simulation (24 of 24) and mutants among them. The mend added 13.7 um2 to the partition's scanned synthesis area (4,391.4 to 4,405.1 um2), which moved the width that the floorplan derives from it one macro pitch, from 110.160 to 110.592 um, past the outline that the partition's area goal holds::

    cell area 4405.1 um2 with 7989 flops at their scan twins
    die 110.592 x 86.400 um, aspect 0.781

Commit 62d3c92 sets the partition's width in the flow's settings (``PARTITION_WIDTH``, 110.16 um, the outline frozen with the RTL), and the floorplan only reports the width that the cell area gives. The record's power moved by 3.0%, since the netlist changed. It must be renewed by a record run of its own on the final partition, before the release run that ``make signoff`` makes.

The top had reached its detailed routing (global routing 22.8 minutes beside the partition's sign-off) and was stopped, since its floorplan rests on the partition's outline. The same ``make signoff`` was started again at 62d3c92, and both levels were laid out again from their floorplans, with synthesis current::

    partition width 110.160 um, 110.592 um from the cell area
    die 110.160 x 86.400 um, aspect 0.784

Partition on the frozen outline
-------------------------------

The partition's second layout met setup after its ECO stage (+2.21 ps at SS) and passed every check of its release run except the record, whose power moved by 3.3%::

    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail power_mw: 5.2568, recorded as 5.0882 (within 0.102)
    SIGNOFF FAIL jam_port (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

========================  ==============  ==============
figure                    R47             R48
========================  ==============  ==============
die                       110.16 x 86.40  110.16 x 86.40
setup slack at SS         +1.3 ps         +2.2 ps
hold slack at FF          +3.0 ps         +3.2 ps
static IR drop            0.26%           0.23%
power at SS               5.09 mW         5.26 mW
synthesised cells         20,855          21,112
placed cells              27,561          28,068
mutants, control          30/30, 19/20    30/30, 19/20
========================  ==============  ==============

A record run of its own (``signoff run signoff/jam_port.toml --record --only power``, 10 minutes) renewed the power figure in runs/signoff.csv to 5.2568 mW. The other recorded figures had moved by less than 2%.

Not yet run
-----------

At the time of this record the top is being laid out on the partition's new views by the same ``make signoff``. Its flow, its sign-off, the partition's release run with the renewed record and the project's reports have not run, and nothing of R48 is signed off.
