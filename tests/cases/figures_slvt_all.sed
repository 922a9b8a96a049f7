# Every RVT cell turned SLVT
# Applied to the final DEF, this gives 90% SLVT cells, which the layout figures must refuse.
# Refused by: slvt_share
/^ *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_R /s/_ASAP7_75t_R /_ASAP7_75t_SL /
