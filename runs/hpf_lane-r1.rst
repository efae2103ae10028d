hpf_lane-r1: FSM recoding of the BIST engine
=============================================

The first lane synthesis ran with the stock ``synth`` passes. The mbist
constraints hold each March engine in its test state by case analysis on its
state flops, but Yosys had recoded the engine's two-bit ``phase`` register
into four one-hot flops:

.. code-block:: text

   DFFHQNx1_ASAP7_75t_L \u_march.phase[0]$_DFF_P_
   DFFHQNx1_ASAP7_75t_L \u_march.phase[1]$_DFF_P_
   DFFHQNx1_ASAP7_75t_L \u_march.phase[2]$_DFF_P_
   DFFHQNx1_ASAP7_75t_L \u_march.phase[3]$_DFF_P_

Which flop stood for which state depended on the recoding, so no fixed case
analysis could name the test state. Synthesis now runs with ``-nofsm``, and
the engine keeps its binary encoding (``phase`` 1 is the test state):

.. code-block:: text

   DFFHQNx1_ASAP7_75t_L \u_march.phase[0]$_SDFFE_PP0P_
   DFFHQNx1_ASAP7_75t_L \u_march.phase[1]$_SDFFE_PP0P_

=====================  ======  ======
                       r1      r2
=====================  ======  ======
cells                  39,718  39,841
SLVT                   18.7%   16.6%
engine state flops     4       2
=====================  ======  ======

Nothing past synthesis was run in r1.
