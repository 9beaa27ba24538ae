# an abutment file whose source is missing, which synthesis must refuse
source constraints/abutment/missing.sdc
