# Via stacks the grid may lack, each {net layers x y reason}, with x and y in um inside the
# crossing (layers such as M5-M8). The grid builds every stack at present.
set stack_exceptions {}
