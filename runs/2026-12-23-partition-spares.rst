Partition spares within 150 um of every point
=============================================

The first spares stood on a grid of 10 by 7 clusters of eleven cells, moved
out of the memories to the nearest edge. The cells report read::

    spares 770 in 70 clusters, 1.51% of 51004 instances, farthest point 200 um from one at (1090, 820)

Grid points inside the stacked memory rows were pushed out to either side,
so the middle of the state memory was left far from any cluster. One
cluster was split across the history memory, and one stood in the repeater
channel, where global routing then showed its tie nets among the tightest
edges.

The clusters are now chosen by a greedy cover of the core on a 12.5 um grid
of points, from sites on a 50 um grid and along every macro and blockage
edge, each on whole sites and rows next to the blockage. A cluster reaches
the points within 147.5 um of its outline. Clusters stand fixed, so
legalization moves the logic round them and not the spares. The soft
blockages of the channel and the pocket are kept clear.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grid
     - Cover
   * - clusters, spare cells
     - 70, 770
     - 104, 1,144
   * - share of the placed instances
     - 1.5 %
     - 2.2 %
   * - farthest point of the core from a spare
     - 200 um
     - 149.99 um, at (1250, 781)
   * - placed WNS
     - +0.113 ns
     - +0.084 ns

The farthest point lies on the seam between the I-sum and the middle memory
rows, 149 um from the rows on either side, so no placement of the spares
can do much better there. A reach of 147 um left points under the Q-sum
memories at 158.5 um, because those need 147.4 um.

Not checked: the distance over the 10 um margin outside the core, where no
cell can stand.
