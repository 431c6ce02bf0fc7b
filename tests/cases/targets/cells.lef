VERSION 5.8 ;

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
  PIN D DIRECTION INPUT ; END D
  PIN SE DIRECTION INPUT ; END SE
  PIN SI DIRECTION INPUT ; END SI
  PIN CLK DIRECTION INPUT ; END CLK
  PIN QN DIRECTION OUTPUT ; END QN
END SDFHx1_ASAP7_75t_R

MACRO DLLx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.648 BY 0.270 ;
  PIN D DIRECTION INPUT ; END D
  PIN CLK DIRECTION INPUT ; END CLK
  PIN Q DIRECTION OUTPUT ; END Q
END DLLx1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
  PIN A DIRECTION INPUT ; END A
  PIN Y DIRECTION OUTPUT ; END Y
END BUFx2_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
  PIN A DIRECTION INPUT ; END A
  PIN Y DIRECTION OUTPUT ; END Y
END BUFx2_ASAP7_75t_SL

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
  PIN A DIRECTION INPUT ; END A
  PIN Y DIRECTION OUTPUT ; END Y
END INVx1_ASAP7_75t_SL

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_L

MACRO FILLERxp5_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.270 ;
END FILLERxp5_ASAP7_75t_R

END LIBRARY
