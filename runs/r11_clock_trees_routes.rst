.. ---------------------------------------------------------------------
.. r11_clock_trees_routes.rst  First clock trees and routes of both levels
.. ---------------------------------------------------------------------

==============================================
r11 First Clock Trees and Routes of Both Levels
==============================================

Slice
=====

With 20% of each layer reserved (set again before the global route, since
the floorplan stores the platform's 25%), the slice's global route had no
overflow::

    M2   261624   149998   57.33%   0 / 0 / 0
    M3   348753   195378   56.02%   0 / 0 / 0
    M4   266539   110640   41.51%   0 / 0 / 0
    M5   267379    54936   20.55%   0 / 0 / 0

The repair that ORFS runs at the global route then added 84 buffers for
setup (-14.9 ps left on a bucket SRAM's ``ce_in``) and 756 hold buffers, and
the incremental route after it stayed in
``FastRouteCore::getCongestionNets`` for over 30 minutes with no output
(``GRT-0273 Disabled NDR (to reduce congestion)`` was its last line). The
run was stopped, and both levels now skip that repair
(``SKIP_INCREMENTAL_REPAIR``); the timing left after routing is judged at
sign-off. The detailed router's violation counts by iteration were 25,679,
7,658, 6,338, 1,808, 997, 728, 436, 344, 294 and 233, when the session
ended with the route still running; the slice has not reached GDS.

Top
===

The top started from slice views written from the slice's clock-tree
database (``SLICE_VIEW_SOURCE=4_cts``), because the routed slice was not
ready. The first attempt stopped in hold repair::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6702 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

with -102 ps left at ``u_slice0/scan_in[2]``. ``write_timing_model`` puts the
slice's insertion delay (about 280 ps at the slow corner) into every arc but
gives the clock pin no clock tree path, so the tree builder balanced the
slice pins against the top's registers, and every path into a slice needed
the insertion delay again as hold. The views now carry the mean register
arrival as the clock pin's min and max clock tree path (slow 252 and 297 ps,
fast 174 and 205 ps, typical 202 and 238 ps).

With that, the tree builder inserted 86 delay buffers instead of 577, and
after the post-tree repair::

    worst slack max -1.00
    worst slack min -69.98

Hold repair started from 5,839 failing endpoints and stopped at -70.5 ps
(TNS -9.6 ns), on scan paths into the distributor's lane registers
(``u_distributor/g_dist_lane[0].fields_q[20]/SI``), inserting and removing
buffers without progress. The global route then had no overflow::

    M2   324034   148858   45.94%   0 / 0 / 0
    M3   415168   208462   50.21%   0 / 0 / 0
    M4   318560   153470   48.18%   0 / 0 / 0
    M5   317979   134164   42.19%   0 / 0 / 0
    M6   213601    74635   34.94%   0 / 0 / 0
    M7   229332    84055   36.65%   0 / 0 / 0

The detailed router's counts were 25,824 and 7,672 after its first two
iterations, when the session ended with the route still running.

Open: the top's hold at the distributor's scan inputs, the rerun of the
top on the routed slice's views, and the M6 band of the top grid, which
is still sized for the unbroken bank columns.
