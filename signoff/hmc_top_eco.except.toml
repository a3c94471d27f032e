# written by make eco-except from the start and final databases of the ECO; no run of the
# committed flow has reached a final database yet, so the list is empty
[frozen]
except = []
