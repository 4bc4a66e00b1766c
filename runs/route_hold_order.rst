Hold repair after the last global route
=======================================

In `route_first.rst`_ the global-route stage repaired setup and hold on its
first routes and then routed every net again from scratch, so that the log
holds the overflow table of the routes that detailed routing uses. The new
routes moved the short paths: hold at FF, repaired to 10 ps, came out at
6.7 ps, then 4.6 ps after detailed routing and 3.3 ps at sign-off. Flat
timing inside the top can lose a few more ps, so that margin is too thin.

The stage now repairs setup, routes from scratch for the record, and repairs
hold last, on the final routes, with an incremental route of the nets it
touches. That route still stops with an error on any overflow.

=====================================  =============  ==============
Same placement, RTL 2                  Hold repaired  Hold repaired
                                       before the     after the
                                       last route     last route
=====================================  =============  ==============
Hold buffers added at global route     980            1,016
Global route, hold WNS at FF (ps)      +6.7           +10.1
Detailed route, hold WNS at FF (ps)    +4.6           +7.3
Detailed route, setup WNS at SS (ps)   +66.5          +67.5
Sign-off, hold slack (ps)              +3.3           +7.1
Sign-off, setup slack (ps)             +72.2          +72.9
Sign-off, cell area (um2)              5,386.5        5,390.0
=====================================  =============  ==============

Sign-off's worst hold path moved from the table write data into bank 1 to
the ``pclk`` chain's scan input::

    hold/func/FF 0.007084 ns (at least 0), scan_in[8] to u_regs.prdata[27]$_DFFE_PP_/SI

Every sign-off figure of the timing and layout groups passed, as before,
and so did every layout check of the project's own.

.. _route_first.rst: route_first.rst
