# every LVT and RVT cell turned to SLVT
/^ *- /s/\(_ASAP7_75t_\)[LR] /\1SL /
