Alpena-ERC
==========

Alpena-ERC is the egress multicast replication and buffer reference-count
subsystem of one buffer quadrant of the shared-buffer switch.

.. toctree::
   :maxdepth: 2

   plan
   interface
   bank
   constraints
   bus_plan
   integration
   design_review
