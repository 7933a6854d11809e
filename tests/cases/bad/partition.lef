# =====================================================================
# partition.lef
# Outline of the lane partition for the channel case
# =====================================================================
VERSION 5.8 ;
MACRO pit_lane
  CLASS BLOCK ;
  SIZE 94.608 BY 205.74 ;
END pit_lane
END LIBRARY
