R48 layout of the D29 mend
==========================

R48 lays out the RTL of commit 8569f8a, which mends design review D29 in the partition's elastic buffer read side. The mend changes the partition's netlist, so both levels are built again from synthesis. The run started ``make -k -j2 final RUN=R48 FLOW_THREADS=12`` in a new clone with an empty build folder, whose rtl/, constraints/, flow/, mk/ and Makefile are those of 8569f8a; the later commits change only the bench, its cases and the documents. The thread count is 12 (R47 ran at 8), so its databases are not expected to match R47's cell for cell. Sign-off, the views and the project's reports follow with ``make signoff RUN=R48 SIGNOFF_ARGS=--release FLOW_THREADS=12`` in the same clone and build folder, whose flow stages are then current.

Partition
---------

Stage times at 12 threads, from the stage log's elapsed times:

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

Not yet run
-----------

At the time of this record the partition is in its setup trim. Its final views, the top's whole flow, both levels' sign-off and the project's reports have not run, and nothing of R48 is signed off.
