VERSION 5.8 ;
DESIGN bump_straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 60000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED M9 1600 + SHAPE STRIPE ( 8160 2151 ) ( 8160 57809 )
      NEW M9 1600 + SHAPE STRIPE ( 58160 2151 ) ( 58160 57809 )
      NEW M9 1600 + SHAPE STRIPE ( 108160 2151 ) ( 108160 57809 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED M9 1600 + SHAPE STRIPE ( 33160 2151 ) ( 33160 57809 )
      NEW M9 1600 + SHAPE STRIPE ( 83160 2151 ) ( 83160 57809 )
      NEW M9 1600 + SHAPE STRIPE ( 133160 2151 ) ( 133160 57809 )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
