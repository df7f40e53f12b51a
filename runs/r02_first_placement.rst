r02: first placement of the full design
========================================

The full RTL (``QUEUE_DEPTH`` 8) was synthesized and placed with the flow of
commit e613df2 on four threads. Synthesis gave 63,669 cells, of which 7,154 are
ABC buffers, so 56,515 cells without them against the planned 50,000. There
are 7,359 flip-flops and 104 clock gates. The standard cells take 7,133 um2 and
the twelve macros 5,969 um2, so 50% starting utilization and 1.3:1 give a core
of 183.60 x 142.56 um inside a die of 187.92 x 146.88 um.

Placement met hold and left no overflow in the routing estimate, but setup
misses by 195 ps at SS::

   setup WNS, slow corner: -195.3 ps
   setup TNS, slow corner: -109138.3 ps
   hold WNS, fast corner: -2.3 ps
   instances 64921, area 13665.7 um2, utilization 52.2 %
   cells by threshold flavour: L 10540 R 54369 SL 0

The worst paths all start at the decode port. ``dec_valid`` arrives at its
530 ps budget and drives about 250 loads, so slew repair builds a chain of
buffers before the slot compaction and queue shift logic::

   530.0  530.0 ^ input external delay
    73.9  606.1 ^ input11429/Y (BUFx2_ASAP7_75t_R)
    73.7  679.9 ^ load_slew3278/Y (BUFx16f_ASAP7_75t_R)
   ...
    55.6  936.4 ^ load_slew3274/Y (BUFx16f_ASAP7_75t_R)
   ...
    38.1 1328.8 v head_op[110]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
   -195.3   slack (VIOLATED)

The decode interface is not registered at the port, which the timing plan
requires of every interface. The fix is an input register for ``dec_valid``
and ``dec_op``, with the queue written from it one cycle later. The second
group of paths runs from the tag SRAM through the parity and tag compare and
the way select into the load data register, and missed by 16 ps in the run
before.

The static IR estimate of this run charges each SRAM's current to one point of
its M4 supply bar and shows 35 to 417 mV at the macros, so the macro grid needs
more connections. Clock tree, routing and sign-off were not run.

.. image:: r02_place.png
   :width: 60%
