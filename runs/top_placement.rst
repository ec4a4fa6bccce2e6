Top placement
=============

The top was placed with the partition as a hardened cell, at the slow corner with ideal clocks, 5%
derates and 20 ps setup uncertainty. Slack on global routes comes from the same run with wires
estimated from the global route.

.. list-table::
   :header-rows: 1

   * - Partition view and spine
     - Placed
     - On global routes
     - Die over 100% routing demand
   * - hand-made abstract, first pin layout
     - -34.9 ps
     - -63.5 ps
     - 1.3%
   * - views from the placed partition
     - -6.7 ps
     - +6.3 ps
     - 0.8%
   * - with the spine's scan chains
     - +6.0 ps
     - +13.1 ps
     - 0.8%
   * - views from the routed partition of the shortened RTL
     - -343.2 ps, TNS -3,345 ps
     - -80.5 ps
     - not read
   * - views from the placed partition (60% outline), spine control copies
     - -4.2 ps, TNS -8.0 ps
     - +5.5 ps
     - not read

The first pin layout spread each decoder port's control pins at the end of its data group. The
``dec_ready`` paths then missed by 48 to 59 ps, and moving all 44 control pins to the middle of the
north edge turned that into a pass. Placement guides that held stage A between rows 1 and 2 and stage B
in the north band, as the plan draws them, made global routing overflow (up to 365% at the spine's
north corner, -580 ps on global routes), so the flow leaves the spine's units free and the plan now
describes where they stand. A placement moves by 10 to 30 ps from one seed to the next.

The spine holds four core chains of 2,241 to 2,242 flops and one hclk chain of 1,246 flops, none
ending on a synchronizer's first stage. The block holds 316,779 placed cells, 18.5% of them SLVT,
counted over the top and eight copies of the partition. The die is 500.256 by 652.320 um.

The routed partition of the shortened RTL misses badly (see runs/channel_route.rst), and its views
carry that miss into the top. The top is therefore placed on the placed partition's views, whose last
row is within the -35 ps that placement is held to. The -4.2 ps stands in the pending list, and the
tree and routing of the top are still to come.
