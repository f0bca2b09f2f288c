# spoils: supplies
# fault: supply pins reach no supply port
s/\.VSS(VSS)/.VSS(VSS_floating)/g
