Pompeii-RF
==========

.. toctree::
   :maxdepth: 1

   plan
   interface
   design_review
   integration
   models
