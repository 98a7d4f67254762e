# Frozen exceptions for the ECO's runs of the function checks alone (make
# function-top-eco1), which read no layout and leave the frozen check out.
[frozen]
except = []
