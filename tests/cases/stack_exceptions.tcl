set stack_exceptions {
    {VSS M5-M8 7.000 8.000 "planted: the case leaves this crossing bare"}
}
