Coverage recorder
=================

The coverage recorder bins screen-space primitives into 32x32-pixel bins and
replays each bin as 8x8-pixel coverage masks for one raster slice of the GPU.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   floorplan
   power
   models
   design_review
