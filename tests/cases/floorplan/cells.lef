VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 40.0 BY 10.0 ;
  PIN D DIRECTION INPUT ; END D
  PIN SE DIRECTION INPUT ; END SE
  PIN SI DIRECTION INPUT ; END SI
  PIN CLK DIRECTION INPUT ; END CLK
  PIN QN DIRECTION OUTPUT ; END QN
  PIN VDD DIRECTION INOUT ; END VDD
  PIN VSS DIRECTION INOUT ; END VSS
END SDFHx1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 20.0 BY 10.0 ;
  PIN A DIRECTION INPUT ; END A
  PIN Y DIRECTION OUTPUT ; END Y
  PIN VDD DIRECTION INOUT ; END VDD
  PIN VSS DIRECTION INOUT ; END VSS
END BUFx2_ASAP7_75t_R

MACRO DLLx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 20.0 BY 10.0 ;
  PIN D DIRECTION INPUT ; END D
  PIN CLK DIRECTION INPUT ; END CLK
  PIN Q DIRECTION OUTPUT ; END Q
  PIN VDD DIRECTION INOUT ; END VDD
  PIN VSS DIRECTION INOUT ; END VSS
END DLLx1_ASAP7_75t_R

MACRO RAM_20x40
  CLASS BLOCK ;
  SIZE 20.0 BY 40.0 ;
  PIN clk DIRECTION INPUT ; END clk
  PIN VDD DIRECTION INOUT ; END VDD
  PIN VSS DIRECTION INOUT ; END VSS
END RAM_20x40

END LIBRARY
