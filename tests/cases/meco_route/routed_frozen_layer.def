VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 179280 149040 ) ;
COMPONENTS 8 ;
    - _31218_ INVx1_ASAP7_75t_L + PLACED ( 120528 79920 ) FS ;
    - _31219_ INVx1_ASAP7_75t_L + PLACED ( 120906 79380 ) S ;
    - _31220_ INVx1_ASAP7_75t_L + PLACED ( 121392 79920 ) S ;
    - u_rp.head\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 119178 79920 ) FS ;
    - u_rp.head\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 119664 79650 ) N ;
    - u_rp.head\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 121014 79650 ) N ;
    - u_rp.head\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 121554 79920 ) FS ;
    - u_rp.ring\[0\]\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 120312 78840 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - _00002_ + USE SIGNAL
      + ROUTED M2 18 ( 121046 79605 ) ( 121064 79605 )
      NEW M3 18 ( 121041 79596 ) ( 121041 79704 )
      NEW M3 18 ( 121041 78984 ) ( 121041 79614 )
      NEW M2 18 ( 120978 79695 ) ( 121050 79695 )
      NEW M2 18 ( 120852 78993 ) ( 121050 78993 )
      NEW M2 0 ( 121041 79695 ) VIA23
      NEW M2 0 ( 121041 79605 ) VIA23
      NEW M2 0 ( 121041 78993 ) VIA23
      NEW M1 0 ( 120987 79695 ) VIA12
      NEW M1 0 ( 121041 79605 ) VIA12 ;
END SPECIALNETS
NETS 3 ;
    - _00001_ ( _31218_ A ) ( u_rp.head\[0\]$_DFFE_PP_ QN ) ( u_rp.head\[1\]$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M3 ( 120213 79767 ) ( * 79965 )
      NEW M7 ( 120213 79767 ) ( * 79965 )
      NEW M2 ( 120501 79965 ) ( 120555 * )
      NEW M2 ( 120213 79965 ) ( 120501 * )
      NEW M2 ( 120213 79965 ) VIA23
      NEW M2 ( 120213 79767 ) VIA23
      NEW M1 ( 120555 79965 ) VIA12
      NEW M1 ( 120501 79965 ) VIA12 ;
    - _00002_ ( _31219_ A ) ( u_rp.head\[1\]$_DFFE_PP_ QN ) ( u_rp.ring\[0\]\[2\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - _00003_ ( _31220_ A ) ( u_rp.head\[2\]$_DFFE_PP_ QN ) ( u_rp.head\[3\]$_DFFE_PP_ SI ) + USE SIGNAL
      + ROUTED M2 ( 122337 79875 ) RECT ( -41 -9 -5 9 ) 
      NEW M3 ( 122193 79875 ) ( * 79965 )
      NEW M2 ( 121527 79965 ) ( 122193 * )
      NEW M2 ( 122193 79875 ) ( 122337 * )
      NEW M2 ( 122193 79965 ) VIA23
      NEW M2 ( 122193 79875 ) VIA23
      NEW M1 ( 121527 79965 ) VIA12
      NEW M1 ( 122337 79875 ) VIA12 ;
END NETS
END DESIGN
