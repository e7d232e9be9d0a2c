Girona-ED
=========

Girona-ED is the eight-lane PAM4 error detector of the 800G BERT instrument
ASIC, built on ASAP7 with a 1.35 GHz core clock.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
