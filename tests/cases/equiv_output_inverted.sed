0,/ BUFx3_ASAP7_75t_SL output/s// INVx3_ASAP7_75t_SL output/
