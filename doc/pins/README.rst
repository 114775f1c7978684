Pin orders
==========

``pum_asap7.csv``, ``pum_sg13g2.csv`` and ``pum_asap7_compact.csv`` list every signal pin of Almere-PUM with its edge, its place along the edge counted from 1, the centre of its shape in um and its layer. The first line of each file is a comment, and the second names the columns. The 1.1 GHz grade shares ``pum_asap7.csv``. The compact derivative's pins stand at other places, in the order and on the layers of ``pum_asap7.csv``, and ``make views-asap7_compact`` fails when they differ from it in either.

The files are generated, not edited. ``make pin-order-asap7``, ``make pin-order-sg13g2`` and ``make pin-order-asap7_compact`` write them with ``flow/views/pin_order.py`` from the layout's DEF. The present files were written from the placed layouts (``VIEWS_STAGE=3_place``), and the first routed layouts have the same pins. ``make views-KIT`` fails when the pins of the layout that it reads differ from these files.

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - order
   * - ``notch_north``
     - ``y = s/2``, ``0 < x < s/2``, facing north into the notch
     - west to east
   * - ``notch_west``
     - ``x = s/2``, ``s/2 < y < s``, facing west into the notch
     - south to north
   * - ``east``
     - ``x = s``
     - south to north
   * - ``south``
     - ``y = 0``
     - west to east
