B0 eco
======

The B0 eco ran on the routed A0 database of *First sign-off* (``make b0``): the clock tree and the register files
frozen, transition repaired against 100 ps, hold against 10 ps of uncertainty, unchanged cells locked while new and
resized ones were legalized, and only the touched nets rerouted.

Hold padding
------------

The first run used a hold margin of 3 ps. The A0 layout already met hold with the B0 uncertainty (+5.5 ps at the
fast corner by the router's extraction), but the router pads every endpoint that meets hold narrowly whenever the
margin is zero or more::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 2418 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0132] Resized 1839 instances.
    [INFO RSZ-0032] Inserted 1121 hold buffers.

That touched 3.99% of the instances against a limit of 4%, for no hold miss. The margin is now just under zero
(-0.01 ps), so the eco fixes true misses only.

Transition
----------

With the padding gone, sign-off's ``slack`` passed on the second run and ``electrical`` failed on two pins that the
router's own extraction had put under the limit::

    fail slew/func/SS: 2 pins over; worst rebuffer16617/Y 0.101 ns (at most 0.1), rebuffer16520/Y 0.1001 ns

The transition repair now aims 5% inside the limit.

================================  ==============  ==============  ==============
figure                            margin 3 ps     margin -0.01    and 5% slew
================================  ==============  ==============  ==============
transition misses found           33              33              78 (at 95 ps)
cells resized                     1,867           28              59
cells added                       1,153           32              68
instances touched                 3.99%           0.08%           0.17%
worst move of a cell              0.54 um         0.54 um         0.27 um
setup WNS at SS (router)          +55.0 ps        +55.0 ps        +55.0 ps
hold WNS at FF, 10 ps (router)    +9.7 ps         +5.0 ps         +5.0 ps
sign-off setup slack              not run         +64.1 ps        +64.1 ps
sign-off hold slack               not run         +6.1 ps         +5.8 ps
sign-off electrical               not run         2 slews over    pass
================================  ==============  ==============  ==============

The disturbance comes from ``make b0-disturbance``, which compares the A0 and B0 DEFs (fill, taps and decap
aside). Sign-off's ``frozen`` check passed the logic, clock tree, ports, pins and outline on the second run.

Whole run
---------

The whole B0 sign-off run (``signoff run signoff/rpq_b0.toml``) on the third layout passed every check but the
mutants, which are the same RTL and testbench as A0, and the record, which has no B0 row yet::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  frozen       6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  mutants      0 of 2 items passed
    ERROR record       0 of 1 items passed

Sign-off's own disturbance figures: 68 cells added, 58 resized, none removed, 1 moved, 227 nets rerouted. Setup
slack +64.1 ps, hold slack +5.8 ps with 10 ps of uncertainty, drop 1.48%, clock skew 29.7 ps.
